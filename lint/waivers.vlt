`verilator_config

// kit models
// The SRAM and standard-cell models are the PDK's own and are read only so that the RTL elaborates, so
// their style, timing-check and unused-signal warnings are not ours to fix.
lint_off -file "*/libs.ref/sg13g2_sram/verilog/*"
lint_off -file "*/libs.ref/sg13g2_stdcell/verilog/*"
// specify blocks are not a lint category, so a file waiver alone leaves them
lint_off -rule SPECIFYIGN -file "*/libs.ref/sg13g2_stdcell/verilog/*"

// scan ports
// The layout flow stitches the chains between scan_in and scan_out, so in the RTL the inputs are unread.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cebalrai_roi.sv" -match "*'scan_in'[9:8]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_sector.sv" -match "*'scan_in'*"

// unused outputs
// The track buffer does not use the write side's empty flag, which the close-record buffers use.
lint_off -rule PINCONNECTEMPTY -file "*rtl/roi_trk_in.sv" -match "*'empty'*"

// reserved and replaced fields
// Bit 0 of a window beat is reserved in both beats.
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_sector.sv" -match "*'win_data'[0]*"
// The merge writes the sector field (bits 46:45) from the link number, and the partitions send it as zero.
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_merge.sv" -match "*'granted'[46:45]*"
// No writable register field lies above bit 15.
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_regs.sv" -match "*'write_data_q'[31:16]*"
// A reader uses only the row and column of a stored hit. The slot identifies the event, and the charge
// class is stored but not used by matching.
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_reader.sv" -match "*'data_??'[31:23,2:0]*"

// extrapolator fractions
// Products and sums keep only the bits that the reference model keeps, so their low fraction bits are
// dropped on purpose.
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_extrap.sv" -match "*'curv_low_full'[7:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_extrap.sv" -match "*'cot_low_full'[7:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_extrap.sv" -match "*'phi_sum'[3:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_extrap.sv" -match "*'z_sum'[3:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_extrap.sv" -match "*'phi_center'[3:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_extrap.sv" -match "*'phi_lo'[3:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/roi_extrap.sv" -match "*'phi_hi'[3:0]*"

// package sizes
// SECTORS, BIN_DEPTH and READOUT_DEPTH record the plan's sizes. The modules that use those sizes are
// written with fixed widths that agree with them.
lint_off -rule UNUSEDPARAM -file "*rtl/roi_pkg.sv" -match "*'SECTORS'*"
lint_off -rule UNUSEDPARAM -file "*rtl/roi_pkg.sv" -match "*'BIN_DEPTH'*"
lint_off -rule UNUSEDPARAM -file "*rtl/roi_pkg.sv" -match "*'READOUT_DEPTH'*"

// reset crossings
// A synchronized reset clears its own domain asynchronously and also enters a roi_sync on the other side
// of each crossing, which clears that side synchronously. That is the reset scheme of the plan.
lint_off -rule SYNCASYNCNET -file "*rtl/cebalrai_roi.sv" -match "*'cebalrai_roi.sys_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/cebalrai_roi.sv" -match "*'cebalrai_roi.core_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/cebalrai_roi.sv" -match "*'cebalrai_roi.ro_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/cebalrai_roi.sv" -match "*'cebalrai_roi.cfg_rst_n'*"
// The partition's core reset is read on the clock only by the bank-request assertion, which synthesis drops.
lint_off -rule SYNCASYNCNET -file "*rtl/roi_sector.sv" -match "*'cebalrai_roi.u_sector0.core_rst_n'*"
