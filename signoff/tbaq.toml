# ======================================================================
# tbaq.toml
# Sign-off configuration of the implementation
# ======================================================================

include = "signoff/tbaq.limits.toml"
design  = "design.json"

# Every tool's time-out is multiplied by this. The mutants group's proofs of
# equivalence on the flattened design took 12.5 minutes here, and a CI runner
# stopped them at the 15 minutes that a patience of 3 gives, which left the
# proved and set-aside mutants counted as survivors
patience = 6

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ======================================================================
# Layout decks
# ======================================================================

# The kit's extra rules, which a design of this size would otherwise leave
# out, hold the fill to its own spacings (AFil, GFil, MnFil, TM1Fil)
[decks]
extra_rules = true

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tbaq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tbaq_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tbaq_mbist.sdc"]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# ======================================================================
# Test logic added by the flow
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops before the grid and the chains are stitched by location after placement"

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock domains"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike, so only htrans[1] decides a transfer"

# ======================================================================
# Clock-domain crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.stage1_reg", "u_rst_core.stage2_reg", "u_rst_tap_core.stage1_reg", "u_rst_tap_core.stage2_reg"]
modes  = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the clk reset synchronizer, and through a tck reset synchronizer that clears the TAP's synchronized BIST flags"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_rst_tap.stage1_reg", "u_rst_tap.stage2_reg"]
modes  = ["func", "mbist"]
reason = "TAP reset, asserted asynchronously and released through the tck reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.core_alive_reg", "u_ahb.host_alive_reg"]
reason = "reset state of each side of the AHB handshakes, seen by the other side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_config.acknowledge_reg", "u_ahb.u_config.request_reg", "u_ahb.u_status.acknowledge_reg", "u_ahb.u_status.request_reg", "u_test.u_mbist.acknowledge_reg", "u_test.u_mbist.bist_active_reg", "u_test.u_mbist.done_reg", "u_test.u_tap.request_reg"]
reason = "request and acknowledge toggles and BIST state levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_config.held_data[*]_reg", "u_ahb.u_config.held_valid_reg"]
reason = "configuration copy held while its request toggle is synchronized into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_status.held_data[*]_reg", "u_ahb.u_status.held_valid_reg"]
reason = "status snapshot held while its request toggle is synchronized into hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_test.u_tap.command[*]_reg"]
reason = "BIST command held while the TAP request is synchronized into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_test.u_mbist.result_flags[*]_reg", "u_test.u_mbist.result_macro[*]_reg", "u_test.u_mbist.result_pass[*]_reg", "u_test.u_mbist.u_diag.map_a[*]_reg", "u_test.u_mbist.u_diag.map_b[*]_reg"]
reason = "BIST results held stable while the synchronized done flag is high, and captured by the TAP only then"

# ======================================================================
# Power and IR drop
# ======================================================================

# The workload runs in the functional mode. The ten TopMetal1 supply pins at
# mid-height, where the chip's TopMetal2 strap feeds each rail at five points
# (floorplan description, Section 7.2), are the sources of the IR analysis.
# The points are the pins' centres as pdn.tcl places them on this die.
[power]
mode = "func"
sources.VDD = [["TopMetal1", 256.90, 788.13], ["TopMetal1", 760.70, 788.13], ["TopMetal1", 1264.50, 788.13],
               ["TopMetal1", 1768.30, 788.13], ["TopMetal1", 2272.10, 788.13]]
sources.VSS = [["TopMetal1", 241.90, 788.13], ["TopMetal1", 745.70, 788.13], ["TopMetal1", 1249.50, 788.13],
               ["TopMetal1", 1753.30, 788.13], ["TopMetal1", 2257.10, 788.13]]
