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
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["model/macros/fakeram_32x46.v"]

# The kit's model of this register file has other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# Power from the sustained workload; -D power_test=mbist -D power_mode=mbist gives the self-test's
[vars]
power_test = "workload"
power_mode = "func"

[power]
workload = "test=$power_test"
mode = "$power_mode"
# Feed points from the chip's bumps, written by scripts/bump_sources.py from the routed DEF:
# a 50 um grid for each rail, each bump feeding the M9 straps under its 16 um pad
sources.VDD = [["M9", 8.360, 4.500], ["M9", 8.360, 12.500], ["M9", 8.360, 20.500], ["M9", 8.360, 54.500], ["M9", 8.360, 62.500], ["M9", 8.360, 70.500], ["M9", 8.360, 104.500], ["M9", 8.360, 112.500], ["M9", 8.360, 120.500], ["M9", 8.360, 154.500], ["M9", 8.360, 162.500], ["M9", 8.360, 170.500], ["M9", 60.200, 4.500], ["M9", 60.200, 12.500], ["M9", 60.200, 20.500], ["M9", 60.200, 54.500], ["M9", 60.200, 62.500], ["M9", 60.200, 70.500], ["M9", 60.200, 104.500], ["M9", 60.200, 112.500], ["M9", 60.200, 120.500], ["M9", 60.200, 154.500], ["M9", 60.200, 162.500], ["M9", 60.200, 170.500], ["M9", 112.040, 4.500], ["M9", 112.040, 12.500], ["M9", 112.040, 20.500], ["M9", 112.040, 54.500], ["M9", 112.040, 62.500], ["M9", 112.040, 70.500], ["M9", 112.040, 104.500], ["M9", 112.040, 112.500], ["M9", 112.040, 120.500], ["M9", 112.040, 154.500], ["M9", 112.040, 162.500], ["M9", 112.040, 170.500], ["M9", 163.880, 4.500], ["M9", 163.880, 12.500], ["M9", 163.880, 20.500], ["M9", 163.880, 54.500], ["M9", 163.880, 62.500], ["M9", 163.880, 70.500], ["M9", 163.880, 104.500], ["M9", 163.880, 112.500], ["M9", 163.880, 120.500], ["M9", 163.880, 154.500], ["M9", 163.880, 162.500], ["M9", 163.880, 170.500], ["M9", 215.720, 4.500], ["M9", 215.720, 12.500], ["M9", 215.720, 20.500], ["M9", 215.720, 54.500], ["M9", 215.720, 62.500], ["M9", 215.720, 70.500], ["M9", 215.720, 104.500], ["M9", 215.720, 112.500], ["M9", 215.720, 120.500], ["M9", 215.720, 154.500], ["M9", 215.720, 162.500], ["M9", 215.720, 170.500], ["M9", 267.560, 4.500], ["M9", 267.560, 12.500], ["M9", 267.560, 20.500], ["M9", 254.600, 4.500], ["M9", 254.600, 12.500], ["M9", 254.600, 20.500], ["M9", 267.560, 54.500], ["M9", 267.560, 62.500], ["M9", 267.560, 70.500], ["M9", 254.600, 54.500], ["M9", 254.600, 62.500], ["M9", 254.600, 70.500], ["M9", 267.560, 104.500], ["M9", 267.560, 112.500], ["M9", 267.560, 120.500], ["M9", 254.600, 104.500], ["M9", 254.600, 112.500], ["M9", 254.600, 120.500], ["M9", 267.560, 154.500], ["M9", 267.560, 162.500], ["M9", 267.560, 170.500], ["M9", 254.600, 154.500], ["M9", 254.600, 162.500], ["M9", 254.600, 170.500]]
sources.VSS = [["M9", 44.040, 29.500], ["M9", 44.040, 37.500], ["M9", 44.040, 45.500], ["M9", 31.080, 29.500], ["M9", 31.080, 37.500], ["M9", 31.080, 45.500], ["M9", 44.040, 79.500], ["M9", 44.040, 87.500], ["M9", 44.040, 95.500], ["M9", 31.080, 79.500], ["M9", 31.080, 87.500], ["M9", 31.080, 95.500], ["M9", 44.040, 129.500], ["M9", 44.040, 137.500], ["M9", 44.040, 145.500], ["M9", 31.080, 129.500], ["M9", 31.080, 137.500], ["M9", 31.080, 145.500], ["M9", 44.040, 179.500], ["M9", 44.040, 187.500], ["M9", 44.040, 195.500], ["M9", 31.080, 179.500], ["M9", 31.080, 187.500], ["M9", 31.080, 195.500], ["M9", 82.920, 29.500], ["M9", 82.920, 37.500], ["M9", 82.920, 45.500], ["M9", 82.920, 79.500], ["M9", 82.920, 87.500], ["M9", 82.920, 95.500], ["M9", 82.920, 129.500], ["M9", 82.920, 137.500], ["M9", 82.920, 145.500], ["M9", 82.920, 179.500], ["M9", 82.920, 187.500], ["M9", 82.920, 195.500], ["M9", 134.760, 29.500], ["M9", 134.760, 37.500], ["M9", 134.760, 45.500], ["M9", 134.760, 79.500], ["M9", 134.760, 87.500], ["M9", 134.760, 95.500], ["M9", 134.760, 129.500], ["M9", 134.760, 137.500], ["M9", 134.760, 145.500], ["M9", 134.760, 179.500], ["M9", 134.760, 187.500], ["M9", 134.760, 195.500], ["M9", 186.600, 29.500], ["M9", 186.600, 37.500], ["M9", 186.600, 45.500], ["M9", 186.600, 79.500], ["M9", 186.600, 87.500], ["M9", 186.600, 95.500], ["M9", 186.600, 129.500], ["M9", 186.600, 137.500], ["M9", 186.600, 145.500], ["M9", 186.600, 179.500], ["M9", 186.600, 187.500], ["M9", 186.600, 195.500], ["M9", 238.440, 29.500], ["M9", 238.440, 37.500], ["M9", 238.440, 45.500], ["M9", 238.440, 79.500], ["M9", 238.440, 87.500], ["M9", 238.440, 95.500], ["M9", 238.440, 129.500], ["M9", 238.440, 137.500], ["M9", 238.440, 145.500], ["M9", 238.440, 179.500], ["M9", 238.440, 187.500], ["M9", 238.440, 195.500], ["M9", 290.280, 29.500], ["M9", 290.280, 37.500], ["M9", 290.280, 45.500], ["M9", 290.280, 79.500], ["M9", 290.280, 87.500], ["M9", 290.280, 95.500], ["M9", 290.280, 129.500], ["M9", 290.280, 137.500], ["M9", 290.280, 145.500], ["M9", 290.280, 179.500], ["M9", 290.280, 187.500], ["M9", 290.280, 195.500]]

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
reason = "the synchronized core reset enters the fabric domain through u_cdc.u_core_reset_sync"
modes = ["func", "mbist"]

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn is the fabric's own reset, released in step with hclk within the fabric's 1.0 ns, and reset the hclk registers synchronously; only its path into the core domain is asynchronous"
modes = ["func", "mbist"]
