include = "signoff/cebalrai_roi.limits.toml"
design = "design.json"
patience = 3

[vars]
sector_views = "build/roi_sector/results/ihp-sg13g2/roi_sector/base"

[files]
synth = "build/cebalrai_roi/results/ihp-sg13g2/cebalrai_roi/base/1_2_yosys.v"
odb = "build/cebalrai_roi/results/ihp-sg13g2/cebalrai_roi/base/6_final.odb"
gds = "build/cebalrai_roi/results/ihp-sg13g2/cebalrai_roi/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "roi_sector"
lef = "$sector_views/roi_sector.lef"
gds = "$sector_views/6_final.gds"
# the views with the partition's derates in their input checks and sign-off's capacitance (scripts/write_sector_view.tcl)
lib = { slow = "$sector_views/roi_sector_slow.signoff.lib", typical = "$sector_views/roi_sector_typ.signoff.lib", fast = "$sector_views/roi_sector_fast.signoff.lib" }

[timing]
max_delay_ns = 100.0

[[mode]]
name = "full"
sdc = ["constraints/cebalrai_roi.full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/cebalrai_roi.reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cebalrai_roi.shift.sdc"]

# scan ports outside shift mode, where the chains end on clk_core
[[timing.port]]
name = "scan_out*"
modes = ["full", "reduced"]
output_pct = [0.0, 10.0]
load_ff = 20

# scan ports in shift mode, against the tester
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 20

# functional outputs in shift mode, bounded by set_max_delay alone
[[timing.port]]
name = "trk_*"
modes = ["shift"]
load_ff = 10

[[timing.port]]
name = "ro_*"
modes = ["shift"]
load_ff = 50

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
load_ff = 20

# clocks and resets
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clock_mux*"]
modes = ["full", "reduced"]
reason = "The raw core reset clears the clock mux, whose select path must run before clk_core exists. Every mux flip-flop except the first synchronizer stages has its input at its reset value when the reset is released."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sys_n"]
to = ["u_sector*.rst_core_n", "u_sector*.rst_sys_n"]
modes = ["full", "reduced"]
reason = "Each partition releases its copy of rst_core_n and rst_sys_n through its own roi_reset_sync on clk_core and clk_sys (roi_sector u_reset_core and u_reset_sys), which the partition's own crossings check verifies. At this level the partition is a macro, so its pins are no flip-flops."

[[crossing]]
scheme = "reset"
from = ["rst_sys_n", "rst_core_n", "rst_ro_n", "rst_cfg_n"]
modes = ["full", "reduced"]
reason = "Reset ports, asserted asynchronously and released through each domain's own roi_reset_sync."

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "Test controls, set before a mode starts and held by case analysis in every mode."

[[crossing]]
scheme = "synchroniser"
from = ["u_trk_in*u_fifo*write_gray*", "u_trk_in*u_fifo*read_gray*", "u_readout*write_gray*", "u_readout*read_gray*"]
reason = "Gray-coded pointers of the track buffer (sys to core and back) and of the readout buffer (core to ro and back), each bit into a three-stage roi_sync."
stages = 3

[[crossing]]
scheme = "synchroniser"
from = ["u_trk_in*sys_side_ready*", "u_trk_in*core_side_ready*", "u_trk_in*u_sync_core_state*stage*", "u_readout*write_side_ready*", "u_readout*read_side_ready*", "u_readout*u_sync_write_state*stage*"]
reason = "The reset handshakes of the track buffer and the readout buffer: each side's ready flip-flop into a roi_sync on the other side, and one side's view of the other's ready back across as its acknowledge. Each side clears its half of the buffer synchronously while the handshake is incomplete."

[[crossing]]
scheme = "qualified"
from = ["u_trk_in*u_fifo*store*"]
reason = "Track buffer words in flip-flops, read only once the synchronized write pointer shows them written."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*update_request*", "u_shadow*update_ack*", "u_shadow*loaded*"]
reason = "Configuration update request (cfg to core), its acknowledge and the shadows loaded flag (core to cfg and sys), each held until the other side has answered."

[[crossing]]
scheme = "qualified"
from = ["u_regs*radius*", "u_regs*half_col*", "u_regs*half_row*", "u_regs*tol_row*", "u_regs*tol_col*"]
reason = "Configuration words, held from the update request until its acknowledge and loaded into the clk_core shadows on the synchronized request."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*sys_request*", "u_regs*sys_ack*", "u_regs*core_request*", "u_regs*core_ack*"]
reason = "Status snapshot requests (cfg to sys and core) and their acknowledges (back to cfg), each a level held until answered."

[[crossing]]
scheme = "qualified"
from = ["u_regs*tracks_snapshot*", "u_regs*hit_drops_snapshot*", "u_regs*events_snapshot*"]
reason = "Status snapshots, captured on the synchronized request and held until the synchronized acknowledge completes the read on clk_cfg."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*rate_full*"]
gated_by = ["u_clock_mux*u_select_pll", "u_clock_mux*u_select_sys"]
reason = "Rate select (cfg to pll and sys) into the clock mux's own synchronizers, each request held off by the other source's select flip-flop."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_cfg*stage*"]
reason = "The configuration domain's synchronized reset, seen by the shadows through a roi_sync on clk_core, which clears them synchronously. The track and readout buffers take the other domains' resets through their handshakes."

# chain ends outside shift mode
[[crossing]]
scheme = "other"
from = ["u_sector*.scan_out"]
to = ["scan_out"]
modes = ["full"]
reason = "The partitions' chain 1 ends on a clk_sys register, while scan_out is timed on clk_core. These ports carry data only in shift mode, where every register runs on clk_scan, and nothing reads them in full mode."

[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out[9]"]
modes = ["full"]
reason = "The top's chain 9 ends on the last clk_sys register of its serpentine (clk_sys is the last domain of the top's chains), which the placement chooses, so the register that drives scan_out[9] differs from build to build and the entry names none. The port carries data only in shift mode, where every register runs on clk_scan, and nothing reads it in full mode."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps in scan flip-flops, stitches the chains between scan_in and scan_out and adds lockup latches. Functional operation has scan_en and scan_mode low."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches, one wherever a scan chain changes clock domain, with RESET_B tied high."

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "No writable register field lies above bit 15 (RADIUS_A and RADIUS_B are the widest, bits 15:0), and unused bits of RW registers ignore writes. The 32-bit read registers (ID, TRACKS, EVENTS, HIT_DROPS) are read-only."
