include = "signoff/roi_sector.limits.toml"
design = "designs/roi_sector.json"

[files]
synth = "build/roi_sector/results/ihp-sg13g2/roi_sector/base/1_2_yosys.v"
odb = "build/roi_sector/results/ihp-sg13g2/roi_sector/base/6_final.odb"
gds = "build/roi_sector/results/ihp-sg13g2/roi_sector/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the readout buffer's macros, which the top-level bench around the partition needs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[timing]
max_delay_ns = 25.0

[[mode]]
name = "full"
sdc = ["constraints/roi_sector.full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/roi_sector.reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roi_sector.shift.sdc"]

# Every link to the top is registered at both ends, and 65% of the period is left to the top's side of it.
# At full rate that is 5.65 ns for clock-to-output (0.45 ns), up to 1.4 mm of wire down a side strip and across
# a 60 um channel (1.5 ns at the slow corner with sg13g2_buf_4 repeaters every 230 um) and the 0.6 ns of clk_core
# skew allowed between top and partition registers, about 2.6 ns in all. The partition keeps 3.04 ns less 0.26 ns
# of uncertainty for its input buffer, the wire to its port register and that register's setup.
[[timing.port]]
name = "win_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "dbl_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "par_*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "hit_*"
input_pct = [0.0, 65.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 65.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 65.0]
load_ff = 40

# clock and reset pins are driven from the top's buffers
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sys_n"]
modes = ["full", "reduced"]
reason = "Reset pins, asserted asynchronously and released through the partition's own roi_reset_sync of each domain."

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "Test controls, set before a mode starts and held by case analysis in every mode."

[[crossing]]
scheme = "synchroniser"
from = ["*u_close*write_gray*", "*u_close*read_gray*", "u_slot_ctl*release_gray*", "release_gray*"]
reason = "Gray-coded pointers of the close record buffers (sys to core and back) and the slot rings' release pointers (core to sys), each bit into a three-stage roi_sync. Synthesis names some release pointer registers after the partition's own release_gray net."
stages = 3

[[crossing]]
scheme = "qualified"
from = ["*u_close*store*"]
reason = "Close records in flip-flops, read only once the synchronized write pointer shows them written."

[[crossing]]
scheme = "other"
from = ["u_writer_a*counts*", "u_writer_b*counts*"]
reason = "Count table, read on clk_core only for slots whose close record has arrived through the record buffer, and left unchanged by the writer until the slot is released and reopened. The qualification runs through the slot state, not a single enable."

[[crossing]]
scheme = "synchroniser"
from = ["sys_ring_ready*", "core_ring_ready*", "sys_open*", "count_held*"]
reason = "The slot rings' reset handshake: each side's ready flip-flop into a roi_sync on the other side (u_sys_state, u_core_state), the writers' open flag back into the core (u_core_ack) as its acknowledge, and the flag of a count of trailers still held by the writers into the core (u_count_hold). Each side clears its half of the crossings synchronously while the handshake is incomplete."

# chain ends outside shift mode
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out[1]"]
reason = "Chain 1 ends on the last clk_sys register of its serpentine (clk_sys is the last domain of the chains), which the placement chooses, so the register that drives scan_out[1] differs from build to build and the entry names none. scan_out is timed on clk_core. The port carries data only in shift mode, where every register runs on clk_scan, and nothing reads it in the functional modes."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps in scan flip-flops, stitches the two chains between scan_in and scan_out and adds lockup latches. Functional operation has scan_en and scan_mode low."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches, one wherever a scan chain changes clock domain, with RESET_B tied high."

[[allow]]
what = "unread_input"
names = ["win_data[0]"]
reason = "Bit 0 of a window beat is reserved in both beats of the window link."
