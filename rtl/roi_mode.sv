module roi_mode (
  input  logic scan_mode,
  input  logic select_pll,
  input  logic select_sys,
  output logic mode_full,
  output logic mode_reduced,
  output logic mode_shift
);

  assign mode_shift = scan_mode;
  assign mode_full = ~scan_mode & select_pll;
  assign mode_reduced = ~scan_mode & select_sys;

endmodule
