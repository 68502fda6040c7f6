// Tuple SRAM wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic sram_clk;

  // Gate the macro clock by this cycle's access
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  // The gate passes an edge only in a cycle with an access, so the macro's own enable is tied high. Driven
  // by the access, ce_in took the link input's short path to a pin that wants 50 ps of hold, while the same
  // path's long branch left it no setup slack for a delay cell. A write needs an access, so a tied enable
  // writes in the same cycles. In scan shift the gate is held open, and in shift and capture the macro writes
  // whenever the shifted state of the gateway's access flops gives a write. The rst_n that must follow a test
  // clears every entry-valid flop, so no tuple written this way is used.
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (sram_clk),
    .ce_in   (1'b1)
  );

endmodule
