.. ======================================================================
.. fill_4.rst
.. Activ fill beside the SRAMs, on the placed block
.. ======================================================================

==============================================
fill_4: Activ fill beside the SRAMs
==============================================

1. Fault
========

signoff_16's filled GDS breaks two of the kit's Activ fill rules beside
the SRAMs: AFil.c (Activ fill to Cont and GatPoly, at least 1.1 um) at
x = 4.665 um and AFil.d (Activ fill to NWell, at least 1.0 um) at
x = 4.500 um, at heights from 46 to 1,497 um, where the FFT and buffer
SRAMs stand on the core's west edge. The sign-off's DRC passed that GDS
with TM2.c alone, because it takes the kit's SRAMs as black boxes and
checks only their pins and the spacing to their metal (sign-off help,
decks). The front-end shapes inside the SRAMs are not in its run.

2. Cause
========

``flow/fill.py`` reads no shape inside an SRAM below Metal5 and kept
Activ fill 0.42 um from the SRAM outlines. The kit's SRAM layouts draw
NWell out to their outline and place their first contacts 0.32 um inside
it. The core starts at x = 4.8 um, the first column of fill squares
spans x = 0.8 to 4.2 um, and the squares beside the west-edge SRAMs
therefore stood 0.6 um from their n-well and 0.93 um from their contacts.
The midpoints of those gaps are the places named in Section 1.

GatPoly fill already kept 1.1 um from every cell and SRAM outline, which
meets GFil.d and GFil.e (1.1 um), so only the Activ fill changed.

3. Fix
======

Activ fill now keeps 1.1 um from every SRAM outline (the outline grown
by 0.68 um, with the fill's 0.42 um spacing). This covers AFil.d at the
outline and AFil.c at the contacts 0.32 um inside it.

4. Check
========

``scripts/check_fill.py`` cuts 30 um windows round every SRAM's corners
and edge midpoints and round those of the die and the keep-out (122
windows, 119,085 um² on this block). It runs the kit's ``run_drc.py``
with its main and extra rules, flat and without density, once on the
windows' drawn shapes and once with the fill shapes that lie wholly
inside each window. A marker that only the filled run has fails the
check, so the markers of the cut lines, which both runs share, do not
count. The check was run on this flow's placed block of commit 2aaf64d
(``build/flow/place.def``, the same RTL and stages as signoff_16 up to
placement), streamed by ``flow/gds.py`` and filled by the earlier and the
new ``flow/fill.py``.

.. code-block:: text

   earlier fill.py   Activ 8084 fill shapes
   CHECK_DRAWN: 47725 markers in check_drawn_CHECK_DRAWN_full.lyrdb
   CHECK_FILLED: 47893 markers in check_filled_CHECK_FILLED_full.lyrdb
   AFil.c: 138 markers
       edge-pair: (5.13,1445.775;5.29,1445.775)/(4.2,1445.8;4.03,1445.8)
   AFil.d: 30 markers
       edge-pair: (4.8,95;4.8,100)/(4.2,99.2;4.2,95.8)
   FILL-DRC FAIL 168 markers from the fill, rules AFil.c AFil.d

   new fill.py       Activ 7982 fill shapes
   CHECK_DRAWN: 47725 markers in check_drawn_CHECK_DRAWN_full.lyrdb
   CHECK_FILLED: 47725 markers in check_filled_CHECK_FILLED_full.lyrdb
   FILL-DRC PASS no marker from the fill in 122 windows

The next table compares the two fills on the placed block.

=======================  ==============  ==============
Figure                   Earlier fill    New fill
=======================  ==============  ==============
Activ fill squares       8,084           7,982
AFil.c markers           138             0
AFil.d markers           30              0
Other fill markers       0               0
=======================  ==============  ==============

The case ``tests/cases/fill_case.py`` (one SRAM with an Activ square
0.6 um west of it) fails the check with AFil.c (7 markers) and AFil.d
(1 marker) in 2 minutes (``make fill-drc-selftest``). The whole
``make fill-drc`` took 21.5 minutes on two cores, 12 of them in the fill.

5. Not checked
==============

The windows cover the SRAM corners and edge midpoints, the die's and the
keep-out's. A fault of the fill that shows only elsewhere along an edge
is outside them. The placed block has no decap, filler cells or routing,
so its fill stands in the empty rows too. The 102 Activ squares that the
new fill leaves out lower the global Activ density, whose minimum is 35%
(AFil.g); it was not measured on the placed block. The fill on a final
layout, where the check gives the same 168 markers with the earlier fill
and none with the new one and the Activ density reads 37.05%, is
recorded with signoff_17.
