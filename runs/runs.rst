.. ======================================================================
.. runs.rst
.. Implementation runs and their figures
.. ======================================================================

==================
Runs
==================

1. Table of runs
================

Each run of the flow that decided something is listed below with the stage
that it reached. The place row is the placed database of the same RTL
(RTL as committed at 22:26 UTC on 22 December 2026), which the floorplan
document describes. Timing is the worst figure over both corners' setup
(slow corner) and hold (either corner), in ns, from the flow's own report at
that stage: the placement parasitic estimate up to the clock tree, the global
routing estimate at global route. Area is the standard-cell area in um²
(spare, tie and tree cells included, decap and fill excluded). Overflow is the
global router's total overflow, and DRC count the router's violations.

=========================  ==================  ========  ========  ========  ==========  =========  ============
Run                        Stage reached       WNS       TNS       Hold      Overflow    DRC        Area
=========================  ==================  ========  ========  ========  ==========  =========  ============
place                      place               -0.196    -0.769    -0.468                           1,015,716
place_2 (current RTL)      place               -0.345    -0.819    -0.454                           not recorded
stitch_1                   stitch                                                                   1,029,280
spares_1                   spares                                                                   1,053,622
cts_1                      cts                 -0.065    -0.409    0.071                            1,111,625
groute_1                   groute, overflow    -4.096    -199.2    -0.854    27,666                 1,111,625
groute_2                   groute, overflow    -8.379    -599.9    -1.895    12,838                 1,111,625
groute_3 (what-if)         groute, overflow                                   14,349                 1,111,625
fill_1 (trial on place)    gds, fill                                                                1,015,716
groute_4                   groute, overflow    +0.039    0.000     0.074     29,209                 not recorded
groute_5                   groute, overflow    -0.990    -44.38    -0.378    26,187                 not recorded
groute_6                   groute, overflow    +0.009    0.000     0.064     27,416                 not recorded
groute_7                   groute, overflow    -0.079    -0.079    0.065     79,712                 not recorded
groute_8                   groute, overflow    -0.190    -0.190    0.071     20,982                 not recorded
groute_9                   groute, overflow    -0.118    -0.118    0.066     21,083                 not recorded
groute_10                  groute, overflow    +0.024    0.000     0.073     45,703                 not recorded
groute_11                  groute, overflow    +0.041    0.000               23,285                 not recorded
groute_12                  groute, overflow    +0.014    0.000     0.065     23,170                 not recorded
groute_13                  groute, overflow    +0.074    0.000     0.051     22,953                 not recorded
groute_14 (trial RTL)      groute, overflow    +0.038    0.000     0.073     22,308                 not recorded
groute_15                  groute, overflow    +0.064    0.000     0.070     15,712                 not recorded
groute_16                  groute, overflow    +0.084    0.000     0.070     10,271                 not recorded
groute_17                  groute, overflow    -0.046    -0.046    0.079     20,667                 not recorded
groute_18                  groute, overflow    +0.086    0.000     0.072     3,195                  not recorded
groute_19                  groute, overflow    +0.086    0.000     0.072     5,975                  not recorded
groute_20                  groute, overflow    +0.086    0.000     0.074     1,573                  not recorded
groute_21                  groute, overflow    +0.083    0.000     0.072     1,581                  not recorded
groute_22                  groute, overflow    +0.083    0.000     0.072     942                    not recorded
groute_23                  groute, overflow    -0.192    -0.192    0.071     546                    not recorded
groute_24                  groute, overflow    +0.094    0.000     0.068     205                    not recorded
groute_25                  groute, overflow    +0.082    0.000     0.047     156                    not recorded
groute_26                  groute, overflow    +0.082    0.000     0.047     121                    not recorded
groute_27                  groute, overflow    +0.095    0.000     0.071     134                    not recorded
groute_28                  groute, overflow    -0.019    -0.019    0.078     122                    not recorded
groute_29                  groute, overflow    +0.079    0.000     0.073     2,833                  not recorded
groute_30                  groute, overflow    +0.041    0.000     0.069     116                    not recorded
groute_31                  groute, overflow    +0.059    0.000     0.063     225                    not recorded
groute_32                  groute, overflow    +0.070    0.000     0.064     149                    not recorded
groute_33                  groute, overflow    -0.147    -0.147    0.064     116                    not recorded
groute_34                  groute, overflow    +0.083    0.000     0.075     143                    not recorded
groute_35                  groute, overflow    +0.059    0.000     0.071     147                    not recorded
groute_36 (3D router)      groute, overflow    +0.082    0.000     0.047     6,244                  not recorded
groute_37                  groute, overflow    +0.082    0.000     0.047     121                    not recorded
groute_38                  groute, overflow    +0.082    0.000     0.047     121                    not recorded
groute_39 (stopped)        groute, overflow    +0.082    0.000     0.047     241                    not recorded
groute_40 (stopped)        groute, overflow    +0.082    0.000     0.047     352                    not recorded
groute_41                  groute, overflow    +0.073    0.000     0.064     72                     not recorded
groute_42                  groute, overflow    +0.073    0.000     0.064     59                     not recorded
groute_43 (stopped)        cts                 -2.335    -60.12    0.051                            not recorded
groute_44                  groute, overflow    -0.780    -1.246    0.064     41                     not recorded
groute_45                  groute, overflow    -0.802    -1.155    0.064     18                     not recorded
groute_46                  groute, overflow    +0.047    0.000     0.067     125                    not recorded
groute_47                  groute, overflow    +0.048    0.000     0.067     126                    not recorded
groute_48 (stopped)        cts                 -0.802    -1.155    0.064                            not recorded
groute_49 (committed)      groute              -1.226    -1.308    -0.384    0                      not recorded
groute_50                  groute, overflow    +0.017    0.000     0.064     18                     not recorded
droute_1 (on groute_49)    droute              -3.061    -162.816  -0.415    0           1          not recorded
eco_1 (stopped)            eco, slew pass                                                312
signoff_1 (droute_1)       sign-off, trial     -3.943              -2.133                1          not recorded
groute_51 (no cts fix)     groute              -0.281    -5.861    -0.025    0                      not recorded
groute_52                  groute              -0.059    -0.084    +0.048    0                      not recorded
droute_2 (stopped)         droute                                            0           69         not recorded
groute_53                  groute              -0.078    -0.165    +0.057    0                      not recorded
droute_3 (on groute_53)    droute              -2.117    -105.317  -0.041    0           3          not recorded
eco_2 (on droute_3)        eco, slew pass      -1.702    -56.835   -0.089    0           4          not recorded
signoff_3 (stopped)        droute, clean       -2.047    -98.525   -0.045    0           2          not recorded
signoff_3 ECO (stopped)    eco, clean          -3.189    -188.850  -0.044    0           4          not recorded
signoff_4 (full sign-off)  sign-off, clean     -4.092              -0.034    0           4          1,162,686
groute_54 (rc fitted)      groute              -1.193    -8.982    +0.064    0                      not recorded
groute_55 (stopped)        groute, GRT-0114                                                         not recorded
groute_56 (stopped)        groute, GRT-0114                                                         not recorded
groute_57 (stopped)        groute, band        -2.889                                               not recorded
signoff_5 (stopped)        groute, overflow    -0.157    -0.344    +0.072    22                     not recorded
signoff_6 (stopped)        groute, repair      -6.751                        20                     not recorded
groute_58 (stopped)        groute, overflow                                                         not recorded
groute_59                  groute              +0.037    0.000     +0.080    0                      not recorded
droute_5 (stopped)         droute, iter. 8                                               567        not recorded
eco_3 (on signoff_4 ECO)   eco, second pass    -0.912    -40.144   -0.135    0           5          not recorded
signoff_8 (eco_3)          sign-off            -1.432              -0.094    0           5          not recorded
groute_60 (stopped)        groute, EST-0005    -6.392                                               not recorded
signoff_7 (stopped)        droute, clean       +0.037    0.000     +0.080    0           262        not recorded
groute_61 (stopped)        groute, overflow    -6.000                        79                     not recorded
groute_62 (corner C)       groute              -1.097    -64.645   +0.080    0                      not recorded
eco_4 (stopped)            eco, second pass    -1.844                                    7          not recorded
signoff_9 (stopped)        groute, GRT-0232    -8.368              -0.636    0                      not recorded
signoff_10                 groute              -0.005    -0.009    +0.080    0                      not recorded
signoff_10, first droute   droute, iter. 19                                              21         not recorded
eco_5 (on eco_3, hold)     eco, hold only      -1.541              -0.127                           not recorded
signoff_11 (stopped)       droute, iter. 2                                               17,681     not recorded
signoff_10, sign-off       sign-off            -0.245    -3.387    +0.044    0           9          1,185,200
eco_t (on signoff_12)      eco edits only      -0.005              +0.080                           not recorded
signoff_12                 groute              -0.005    -0.009    +0.080    0                      not recorded
signoff_12, droute         droute, iter. 19    -0.241    -3.360    -0.008                2          not recorded
signoff_12, eco_1          eco, first pass     -6.044    -501.954  +0.033                10         not recorded
eco_probe_1 (signoff_12)   eco, diodes         -1.926              -0.010                266        not recorded
eco_probe_2 (signoff_12)   eco, diodes         -0.244              -0.009                163        not recorded
eco_6 (stopped)            eco, iter. 48                                                 11         not recorded
signoff_13, eco_1          eco, first pass     +0.007    0.000     +0.031                1          not recorded
signoff_13, eco            eco, third pass     +0.007    0.000     +0.031                0          not recorded
signoff_13, sign-off       sign-off            +0.149    0.000     +0.046    0           0          1,185,120
signoff_14, eco_spares     eco, spare reach    +0.007    0.000     +0.031                0          not recorded
signoff_14, sign-off       sign-off            +0.149    0.000     +0.046    0           0          1,185,120
signoff_15                 groute              -0.005    -0.009    +0.080    0                      not recorded
signoff_15, droute         droute, iter. 20    -0.187    -2.253    -0.009                2          not recorded
signoff_15, eco_1          eco, first pass     -0.027    -0.035    +0.031                1          not recorded
signoff_15, eco_2          eco, second pass    +0.038    0.000     +0.031                0          not recorded
signoff_15, eco            eco, antenna pass   +0.038    0.000     +0.031                0          not recorded
signoff_15, eco_spares     eco, spare reach    +0.038    0.000     +0.031                0          not recorded
droute_probe (signoff_15)  droute, iter. 8                                               574        not recorded
signoff_16                 groute              -0.342    -1.166    +0.080    0                      not recorded
signoff_16, droute         droute, pass 19     -0.552    -18.571   +0.016                9          not recorded
sizing_probe (signoff_16)  droute, sized       +0.052              +0.016                           not recorded
signoff_16, eco_1          eco, first pass     +0.022    0.000     +0.030                0          not recorded
signoff_16, eco_2          eco, second pass    +0.067    0.000     +0.030                0          not recorded
signoff_16, eco            eco, antenna pass   +0.067    0.000     +0.030                0          not recorded
signoff_16, final          final stage         +0.067    0.000     +0.030                0          not recorded
signoff_16, sign-off       sign-off            +0.226    0.000     +0.058    0           0          1,177,901
fill_4 (fill on place)     gds, fill                                                                not recorded
signoff_17                 groute              -0.342    -1.166    +0.080    0                      not recorded
signoff_17, droute         droute, pass 19     -0.579    -21.091   +0.009                16         not recorded
signoff_17, eco_1          eco, first pass     +0.095    0.000     +0.038                0          not recorded
signoff_17, final          final stage         +0.095    0.000     +0.038                0          not recorded
signoff_17, sign-off       sign-off            +0.181    0.000     +0.059    0           0          1,177,967
=========================  ==================  ========  ========  ========  ==========  =========  ============

Global routing did not converge in either run, so detailed routing was not
started and no DRC count exists. groute_2 is an experiment with lower
capacity adjustments, and groute_3 one without the long BIST read-data
connections (its overflow is the sum over the router's report, not its
table). fill_1 streamed and filled the placed layout to try
the GDS and fill scripts. For groute_4 to groute_14 the timing columns are
the clock-tree stage's (placement estimate, hold the worse corner), except
groute_5, whose figures are from placement; they are described in
``groute_4.rst``. groute_15 to groute_23 are described in ``groute_15.rst``
groute_24 to groute_35 in ``groute_24.rst`` and groute_36 onwards in
``groute_36.rst``, with the same columns. groute_39 and groute_40 were
stopped at iterations 60 and 70, and their overflow is the router's
report at that iteration. groute_49's timing columns are the end of its route stage
(the third run of ``groute_36.rst``, Section 5), the other groute rows'
the clock-tree stage's. droute_1's timing is the flow's extraction read from
the written SPEF; signoff_1's is the sign-off tool's worst setup (func,
slow) and worst hold (shift, D inputs, before the shift constraints
changed), and its DRC column the routing check's short. eco_1's DRC column
is the detailed router's count when it was stopped. groute_51 is
groute_49's clock-tree database through the route stage with the repair
margin of 30%; groute_52 is the clock stage with the fixed SRAM clock
sources and the route stage with that margin, both from groute_49's
spare-cell database. droute_2 is groute_52's detailed route, stopped at the tenth iteration
with the count in its DRC column. These are described in ``droute_1.rst``. groute_53 is the route
stage with the reset-tree sizing and the clock stage with leaf buffers for
upper-level sinks; droute_3 and eco_2 follow it, with the flow's
extraction in the timing columns and the router's count in the DRC
column; signoff_3's rows are the detailed route and the ECO of the clean-clone
run, which ended before its final stage. These are
described in ``droute_3.rst``. signoff_4 onwards are described in
``droute_4.rst``: signoff_4's timing and DRC columns are the full sign-off
run's worst setup (func, slow), worst hold (shift, fast) and the routing
check's shorts, its area the sign-off cell area; groute_54 to groute_59
are route-stage runs, signoff_5's timing columns its clock stage's,
groute_57's and signoff_6's WNS their first global route's before
repair. droute_5 (``droute_4.rst``, Section 11) is groute_59's detailed
route, stopped with the session after its ninth iteration (count after
the eighth). eco_3 onwards are described in ``signoff_7.rst``: eco_3's
timing is the flow's extraction and its DRC column the router's count;
signoff_8's timing and DRC columns are as signoff_4's; signoff_7's
timing is its route stage's estimate and its DRC column the detailed
router's count after its eleventh iteration, when it was stopped; groute_60's and groute_61's WNS and overflow columns are their
first global route's (overflow as congested gcells); groute_62's are the
end of its route stage; eco_4's WNS is its estimate before routing and
its DRC column the router's count when the records were written.
signoff_9 onwards are described in ``signoff_9.rst``: signoff_9's timing
is its first global route's before repair, signoff_10's the end of its
route stage, and the detailed-route rows give the router's count after
the last iteration reached; eco_5's timing is its extracted reading before
the hold repair. signoff_10's sign-off row is as signoff_4's: the full
sign-off run's worst setup (func, slow) and its total over the missing
endpoints, worst hold (shift, fast), the routing check's shorts and the
sign-off cell area. eco_t and signoff_12 are described in
``signoff_12.rst``: eco_t's timing is the route-stage estimate before
its edits (it stops before routing), signoff_12's droute and eco_1 rows
give the flow's extraction and the router's count after its last
iteration; signoff_12's second ECO pass and sign-off had not ended when
the table was written. eco_probe_1, eco_probe_2, eco_6 and
signoff_13 are described in ``signoff_13.rst``: the probes' timing is
their extraction after two detailed-route iterations on signoff_12's
detailed route, and their DRC column the router's count after the
second; eco_6 is the unchanged ECO on the same route, stopped; the
signoff_13 ECO rows give the flow's extraction and the router's count
at the end of the pass, and its sign-off row is as signoff_10's. Its
earlier stages are signoff_12's rows.
signoff_14 is described in ``signoff_14.rst``: its spare-reach ECO row
gives the final stage's extraction (the stage itself reports no timing)
and the router's count at the end of the stage, and its sign-off row is
as signoff_10's. Its earlier stages are signoff_13's and signoff_12's
rows.
signoff_15 and droute_probe are described in ``signoff_15.rst``:
signoff_15 is a clean-checkout run of one commit; its droute and ECO
rows give the flow's extraction and the router's count after the last
iteration (the spare-reach row the final stage's extraction, as
signoff_14's), and droute_probe is a second
detailed route of its route-stage database on the same machine, stopped
after iteration 8 with the same counts.
signoff_16 and sizing_probe are described in ``signoff_16.rst``:
signoff_16 is the clean-checkout run of the repaired RTL, whose
sign-off row gives the full sign-off's figures (SIGNOFF OPEN, TM2.c
alone open), and sizing_probe the resizer's sizeup move on a copy of its detailed route,
timed before any routing (the resized cells' nets keep their
extracted parasitics).
signoff_17 is described in ``signoff_17.rst``: the run from an empty
``build/`` with the repaired fill, whose sign-off row gives the full
sign-off's figures (SIGNOFF OPEN, TM2.c alone open).
fill_4 is described in ``fill_4.rst``: the kit's DRC of the fill on
windows round the SRAMs of the placed block, with the earlier and the
repaired ``flow/fill.py``.

2. Records
==========

The record of each run is a file of its own in this folder, named after the
run.
