# Sign-off configuration of tinikling_otg, the one flat level
include = "signoff/tinikling_otg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/tinikling_otg.v"
def = "build/finish/tinikling_otg.def"
gds = "build/finish/tinikling_otg.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v", "model/macros/otg_macro_idle_pkg.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v", "model/macros/otg_macro_idle_pkg.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v", "model/macros/otg_macro_idle_pkg.v"]

[[macro]]
name = "fakeram_32x46"
model = ["model/macros/fakeram_32x46.v", "model/macros/otg_macro_idle_pkg.v"]

# The kit's model of this register file has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v", "model/macros/otg_macro_idle_pkg.v"]

# Scan is stitched after placement
# Each chain reaches its scan_out port through an AND with test_mode, so with test_mode
# held at 0 the port reads 0, as the RTL's tie does, and the scan outputs are compared.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement, and each chain ends on an AND with test_mode"

# Power from the sustained workload; -D power_test=mbist -D power_mode=mbist gives the self-test's
[vars]
power_test = "workload"
power_mode = "func"

[power]
workload = "test=$power_test"
mode = "$power_mode"
# Feed points from the chip's bumps, written by scripts/bump_sources.py from the routed DEF:
# a 50 um grid for each rail, each bump feeding the M9 straps under its 16 um pad
sources.VDD = [["M9", 18.160, 4.500], ["M9", 18.160, 12.500], ["M9", 18.160, 20.500], ["M9", 12.160, 4.500], ["M9", 12.160, 12.500], ["M9", 12.160, 20.500], ["M9", 6.160, 4.500], ["M9", 6.160, 12.500], ["M9", 6.160, 20.500], ["M9", 18.160, 54.500], ["M9", 18.160, 62.500], ["M9", 18.160, 70.500], ["M9", 12.160, 54.500], ["M9", 12.160, 62.500], ["M9", 12.160, 70.500], ["M9", 6.160, 54.500], ["M9", 6.160, 62.500], ["M9", 6.160, 70.500], ["M9", 18.160, 104.500], ["M9", 18.160, 112.500], ["M9", 18.160, 120.500], ["M9", 12.160, 104.500], ["M9", 12.160, 112.500], ["M9", 12.160, 120.500], ["M9", 6.160, 104.500], ["M9", 6.160, 112.500], ["M9", 6.160, 120.500], ["M9", 18.160, 154.500], ["M9", 18.160, 162.500], ["M9", 18.160, 170.500], ["M9", 12.160, 154.500], ["M9", 12.160, 162.500], ["M9", 12.160, 170.500], ["M9", 6.160, 154.500], ["M9", 6.160, 162.500], ["M9", 6.160, 170.500], ["M9", 66.160, 4.500], ["M9", 66.160, 12.500], ["M9", 66.160, 20.500], ["M9", 60.160, 4.500], ["M9", 60.160, 12.500], ["M9", 60.160, 20.500], ["M9", 66.160, 54.500], ["M9", 66.160, 62.500], ["M9", 66.160, 70.500], ["M9", 60.160, 54.500], ["M9", 60.160, 62.500], ["M9", 60.160, 70.500], ["M9", 66.160, 104.500], ["M9", 66.160, 112.500], ["M9", 66.160, 120.500], ["M9", 60.160, 104.500], ["M9", 60.160, 112.500], ["M9", 60.160, 120.500], ["M9", 66.160, 154.500], ["M9", 66.160, 162.500], ["M9", 66.160, 170.500], ["M9", 60.160, 154.500], ["M9", 60.160, 162.500], ["M9", 60.160, 170.500], ["M9", 120.160, 4.500], ["M9", 120.160, 12.500], ["M9", 120.160, 20.500], ["M9", 114.160, 4.500], ["M9", 114.160, 12.500], ["M9", 114.160, 20.500], ["M9", 108.160, 4.500], ["M9", 108.160, 12.500], ["M9", 108.160, 20.500], ["M9", 120.160, 54.500], ["M9", 120.160, 62.500], ["M9", 120.160, 70.500], ["M9", 114.160, 54.500], ["M9", 114.160, 62.500], ["M9", 114.160, 70.500], ["M9", 108.160, 54.500], ["M9", 108.160, 62.500], ["M9", 108.160, 70.500], ["M9", 120.160, 104.500], ["M9", 120.160, 112.500], ["M9", 120.160, 120.500], ["M9", 114.160, 104.500], ["M9", 114.160, 112.500], ["M9", 114.160, 120.500], ["M9", 108.160, 104.500], ["M9", 108.160, 112.500], ["M9", 108.160, 120.500], ["M9", 120.160, 154.500], ["M9", 120.160, 162.500], ["M9", 120.160, 170.500], ["M9", 114.160, 154.500], ["M9", 114.160, 162.500], ["M9", 114.160, 170.500], ["M9", 108.160, 154.500], ["M9", 108.160, 162.500], ["M9", 108.160, 170.500], ["M9", 168.160, 4.500], ["M9", 168.160, 12.500], ["M9", 168.160, 20.500], ["M9", 162.160, 4.500], ["M9", 162.160, 12.500], ["M9", 162.160, 20.500], ["M9", 156.160, 4.500], ["M9", 156.160, 12.500], ["M9", 156.160, 20.500], ["M9", 168.160, 54.500], ["M9", 168.160, 62.500], ["M9", 168.160, 70.500], ["M9", 162.160, 54.500], ["M9", 162.160, 62.500], ["M9", 162.160, 70.500], ["M9", 156.160, 54.500], ["M9", 156.160, 62.500], ["M9", 156.160, 70.500], ["M9", 168.160, 104.500], ["M9", 168.160, 112.500], ["M9", 168.160, 120.500], ["M9", 162.160, 104.500], ["M9", 162.160, 112.500], ["M9", 162.160, 120.500], ["M9", 156.160, 104.500], ["M9", 156.160, 112.500], ["M9", 156.160, 120.500], ["M9", 168.160, 154.500], ["M9", 168.160, 162.500], ["M9", 168.160, 170.500], ["M9", 162.160, 154.500], ["M9", 162.160, 162.500], ["M9", 162.160, 170.500], ["M9", 156.160, 154.500], ["M9", 156.160, 162.500], ["M9", 156.160, 170.500], ["M9", 216.160, 4.500], ["M9", 216.160, 12.500], ["M9", 216.160, 20.500], ["M9", 210.160, 4.500], ["M9", 210.160, 12.500], ["M9", 210.160, 20.500], ["M9", 216.160, 54.500], ["M9", 216.160, 62.500], ["M9", 216.160, 70.500], ["M9", 210.160, 54.500], ["M9", 210.160, 62.500], ["M9", 210.160, 70.500], ["M9", 216.160, 104.500], ["M9", 216.160, 112.500], ["M9", 216.160, 120.500], ["M9", 210.160, 104.500], ["M9", 210.160, 112.500], ["M9", 210.160, 120.500], ["M9", 216.160, 154.500], ["M9", 216.160, 162.500], ["M9", 216.160, 170.500], ["M9", 210.160, 154.500], ["M9", 210.160, 162.500], ["M9", 210.160, 170.500], ["M9", 270.160, 4.500], ["M9", 270.160, 12.500], ["M9", 270.160, 20.500], ["M9", 264.160, 4.500], ["M9", 264.160, 12.500], ["M9", 264.160, 20.500], ["M9", 258.160, 4.500], ["M9", 258.160, 12.500], ["M9", 258.160, 20.500], ["M9", 270.160, 54.500], ["M9", 270.160, 62.500], ["M9", 270.160, 70.500], ["M9", 264.160, 54.500], ["M9", 264.160, 62.500], ["M9", 264.160, 70.500], ["M9", 258.160, 54.500], ["M9", 258.160, 62.500], ["M9", 258.160, 70.500], ["M9", 270.160, 104.500], ["M9", 270.160, 112.500], ["M9", 270.160, 120.500], ["M9", 264.160, 104.500], ["M9", 264.160, 112.500], ["M9", 264.160, 120.500], ["M9", 258.160, 104.500], ["M9", 258.160, 112.500], ["M9", 258.160, 120.500], ["M9", 270.160, 154.500], ["M9", 270.160, 162.500], ["M9", 270.160, 170.500], ["M9", 264.160, 154.500], ["M9", 264.160, 162.500], ["M9", 264.160, 170.500], ["M9", 258.160, 154.500], ["M9", 258.160, 162.500], ["M9", 258.160, 170.500]]
sources.VSS = [["M9", 45.160, 29.500], ["M9", 45.160, 37.500], ["M9", 45.160, 45.500], ["M9", 39.160, 29.500], ["M9", 39.160, 37.500], ["M9", 39.160, 45.500], ["M9", 33.160, 29.500], ["M9", 33.160, 37.500], ["M9", 33.160, 45.500], ["M9", 45.160, 79.500], ["M9", 45.160, 87.500], ["M9", 45.160, 95.500], ["M9", 39.160, 79.500], ["M9", 39.160, 87.500], ["M9", 39.160, 95.500], ["M9", 33.160, 79.500], ["M9", 33.160, 87.500], ["M9", 33.160, 95.500], ["M9", 45.160, 129.500], ["M9", 45.160, 137.500], ["M9", 45.160, 145.500], ["M9", 39.160, 129.500], ["M9", 39.160, 137.500], ["M9", 39.160, 145.500], ["M9", 33.160, 129.500], ["M9", 33.160, 137.500], ["M9", 33.160, 145.500], ["M9", 45.160, 179.500], ["M9", 45.160, 187.500], ["M9", 45.160, 195.500], ["M9", 39.160, 179.500], ["M9", 39.160, 187.500], ["M9", 39.160, 195.500], ["M9", 33.160, 179.500], ["M9", 33.160, 187.500], ["M9", 33.160, 195.500], ["M9", 93.160, 29.500], ["M9", 93.160, 37.500], ["M9", 93.160, 45.500], ["M9", 87.160, 29.500], ["M9", 87.160, 37.500], ["M9", 87.160, 45.500], ["M9", 81.160, 29.500], ["M9", 81.160, 37.500], ["M9", 81.160, 45.500], ["M9", 93.160, 79.500], ["M9", 93.160, 87.500], ["M9", 93.160, 95.500], ["M9", 87.160, 79.500], ["M9", 87.160, 87.500], ["M9", 87.160, 95.500], ["M9", 81.160, 79.500], ["M9", 81.160, 87.500], ["M9", 81.160, 95.500], ["M9", 93.160, 129.500], ["M9", 93.160, 137.500], ["M9", 93.160, 145.500], ["M9", 87.160, 129.500], ["M9", 87.160, 137.500], ["M9", 87.160, 145.500], ["M9", 81.160, 129.500], ["M9", 81.160, 137.500], ["M9", 81.160, 145.500], ["M9", 93.160, 179.500], ["M9", 93.160, 187.500], ["M9", 93.160, 195.500], ["M9", 87.160, 179.500], ["M9", 87.160, 187.500], ["M9", 87.160, 195.500], ["M9", 81.160, 179.500], ["M9", 81.160, 187.500], ["M9", 81.160, 195.500], ["M9", 141.160, 29.500], ["M9", 141.160, 37.500], ["M9", 141.160, 45.500], ["M9", 135.160, 29.500], ["M9", 135.160, 37.500], ["M9", 135.160, 45.500], ["M9", 141.160, 79.500], ["M9", 141.160, 87.500], ["M9", 141.160, 95.500], ["M9", 135.160, 79.500], ["M9", 135.160, 87.500], ["M9", 135.160, 95.500], ["M9", 141.160, 129.500], ["M9", 141.160, 137.500], ["M9", 141.160, 145.500], ["M9", 135.160, 129.500], ["M9", 135.160, 137.500], ["M9", 135.160, 145.500], ["M9", 141.160, 179.500], ["M9", 141.160, 187.500], ["M9", 141.160, 195.500], ["M9", 135.160, 179.500], ["M9", 135.160, 187.500], ["M9", 135.160, 195.500], ["M9", 195.160, 29.500], ["M9", 195.160, 37.500], ["M9", 195.160, 45.500], ["M9", 189.160, 29.500], ["M9", 189.160, 37.500], ["M9", 189.160, 45.500], ["M9", 183.160, 29.500], ["M9", 183.160, 37.500], ["M9", 183.160, 45.500], ["M9", 195.160, 79.500], ["M9", 195.160, 87.500], ["M9", 195.160, 95.500], ["M9", 189.160, 79.500], ["M9", 189.160, 87.500], ["M9", 189.160, 95.500], ["M9", 183.160, 79.500], ["M9", 183.160, 87.500], ["M9", 183.160, 95.500], ["M9", 195.160, 129.500], ["M9", 195.160, 137.500], ["M9", 195.160, 145.500], ["M9", 189.160, 129.500], ["M9", 189.160, 137.500], ["M9", 189.160, 145.500], ["M9", 183.160, 129.500], ["M9", 183.160, 137.500], ["M9", 183.160, 145.500], ["M9", 195.160, 179.500], ["M9", 195.160, 187.500], ["M9", 195.160, 195.500], ["M9", 189.160, 179.500], ["M9", 189.160, 187.500], ["M9", 189.160, 195.500], ["M9", 183.160, 179.500], ["M9", 183.160, 187.500], ["M9", 183.160, 195.500], ["M9", 243.160, 29.500], ["M9", 243.160, 37.500], ["M9", 243.160, 45.500], ["M9", 237.160, 29.500], ["M9", 237.160, 37.500], ["M9", 237.160, 45.500], ["M9", 231.160, 29.500], ["M9", 231.160, 37.500], ["M9", 231.160, 45.500], ["M9", 243.160, 79.500], ["M9", 243.160, 87.500], ["M9", 243.160, 95.500], ["M9", 237.160, 79.500], ["M9", 237.160, 87.500], ["M9", 237.160, 95.500], ["M9", 231.160, 79.500], ["M9", 231.160, 87.500], ["M9", 231.160, 95.500], ["M9", 243.160, 129.500], ["M9", 243.160, 137.500], ["M9", 243.160, 145.500], ["M9", 237.160, 129.500], ["M9", 237.160, 137.500], ["M9", 237.160, 145.500], ["M9", 231.160, 129.500], ["M9", 231.160, 137.500], ["M9", 231.160, 145.500], ["M9", 243.160, 179.500], ["M9", 243.160, 187.500], ["M9", 243.160, 195.500], ["M9", 237.160, 179.500], ["M9", 237.160, 187.500], ["M9", 237.160, 195.500], ["M9", 231.160, 179.500], ["M9", 231.160, 187.500], ["M9", 231.160, 195.500], ["M9", 291.160, 29.500], ["M9", 291.160, 37.500], ["M9", 291.160, 45.500], ["M9", 285.160, 29.500], ["M9", 285.160, 37.500], ["M9", 285.160, 45.500], ["M9", 291.160, 79.500], ["M9", 291.160, 87.500], ["M9", 291.160, 95.500], ["M9", 285.160, 79.500], ["M9", 285.160, 87.500], ["M9", 285.160, 95.500], ["M9", 291.160, 129.500], ["M9", 291.160, 137.500], ["M9", 291.160, 145.500], ["M9", 285.160, 129.500], ["M9", 285.160, 137.500], ["M9", 285.160, 145.500], ["M9", 291.160, 179.500], ["M9", 291.160, 187.500], ["M9", 291.160, 195.500], ["M9", 285.160, 179.500], ["M9", 285.160, 187.500], ["M9", 285.160, 195.500]]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite fields that a slave of word registers does not need: byte address bits of word accesses, burst type and protection, and the SEQ/NONSEQ bit (every access is taken alone)"

# Clock-domain crossings
# Every transfer between clk and hclk is a toggle handshake: the request and the
# acknowledge each pass a two-flop synchronizer, and the data hold still until
# the other side has taken them.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_ack", "u_cdc.cfg_loaded", "u_cdc.cfg_request", "u_cdc.end_ack", "u_cdc.end_request", "u_cdc.g_event[*].g_crossing.seen", "u_cdc.g_event[*].g_crossing.toggle", "u_cdc.mbist_ack", "u_cdc.mbist_request_toggle", "u_cdc.status_ack", "u_cdc.status_request"]
reason = "handshake requests and acknowledges, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg"]
to = ["u_cdc.core_cfg"]
reason = "the configuration set holds still while its request crosses; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_hold"]
to = ["u_cdc.fabric_status"]
reason = "the status copy holds still while its request crosses; the fabric takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mbist_request_macro", "u_regs.mbist_request_inject"]
to = ["u_cdc.mbist_inject_macro", "u_cdc.mbist_inject"]
reason = "the self-test request's fields hold still while its toggle crosses; the core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.fabric_mbist_fail", "u_cdc.fabric_mbist_cycles"]
to = ["u_regs.mbist_fail_bits", "u_regs.mbist_pass", "u_regs.mbist_cycles_last"]
reason = "the self-test result holds still while the end toggle crosses; the fabric takes it on the synchronized toggle"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "the core reset is asserted at once and released through its reset synchronizer"
modes = ["func", "mbist"]

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_fabric_reset_sync.u_first", "u_cdc.u_fabric_reset_sync.u_second"]
reason = "the fabric reset enters the core domain through a reset synchronizer"
modes = ["func", "mbist"]

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_second"]
to = ["u_cdc.u_core_reset_sync.u_first", "u_cdc.u_core_reset_sync.u_second"]
reason = "the synchronized core reset enters the fabric domain through u_cdc.u_core_reset_sync, and nowhere else"
modes = ["func", "mbist"]

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn is the fabric's own reset, released in step with hclk within the fabric's 1.0 ns, and reset the hclk registers synchronously; only its path into the core domain is asynchronous"
modes = ["func", "mbist"]
