// Crossbar without U-turns

module crossbar
  import noc_pkg::*;
(
  input  logic [FLIT_WIDTH-1:0] picked_flit [NUM_PORTS],
  input  logic [NUM_PORTS-1:0]  output_grant [NUM_PORTS],
  output logic [FLIT_WIDTH-1:0] crossbar_flit [NUM_PORTS]
);

  // Build one 4:1 AND-OR multiplexer per output, leaving out its own input
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      logic [NUM_PORTS-1:0] grant;

      grant = output_grant[o];
      crossbar_flit[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (i != o) begin
          crossbar_flit[o] = crossbar_flit[o] | (picked_flit[i] & {FLIT_WIDTH{grant[i]}});
        end
      end
    end
  end

endmodule
