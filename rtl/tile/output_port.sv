// Router output port

module output_port
  import noc_pkg::*;
(
  input  logic                    output_clk,
  input  logic                    flit_clk,
  input  logic                    input_clk,
  input  logic                    rst_n,

  input  logic [FLIT_WIDTH-1:0]   crossbar_flit,
  input  logic [NUM_TENANTS-1:0]  send,
  input  logic [NUM_TENANTS-1:0]  credit_in,
  output logic [NUM_TENANTS-1:0]  credit_available,
  output logic                    credit_low,

  output logic [FLIT_WIDTH-1:0]   out_flit,
  output logic                    out_valid,

  input  logic [NUM_TENANTS-1:0]  vc_removed,
  output logic [NUM_TENANTS-1:0]  credit_return
);

  localparam int T = NUM_TENANTS;
  localparam logic [1:0] CREDIT_FULL = 2'(SLOTS_PER_VC);

  logic [T-1:0][1:0] credit_count;

  // Register the crossbar output on the flit's own gate, which opens only while an input requests this output.
  // Between flits the register holds the last one, and in a requested cycle without a grant it loads the
  // crossbar's idle zero while out_valid stays low.
  always_ff @(posedge flit_clk) begin
    out_flit <= crossbar_flit;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |send;
    end
  end

  // Count downstream credits per tenant
  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      credit_count <= {T{CREDIT_FULL}};
    end else begin
      for (int v = 0; v < T; v++) begin
        if (credit_in[v] & ~send[v]) begin
          credit_count[v] <= credit_count[v] + 2'd1;
        end else if (send[v] & ~credit_in[v]) begin
          credit_count[v] <= credit_count[v] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    credit_low = 1'b0;
    for (int v = 0; v < T; v++) begin
      credit_available[v] = (credit_count[v] != 2'd0);
      credit_low = credit_low | (credit_count[v] != CREDIT_FULL);
    end
  end

  // Return one credit for each flit that left the input
  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= vc_removed;
    end
  end

  // Check credit accounting
  always_ff @(posedge output_clk) begin
    if (rst_n) begin
      for (int v = 0; v < T; v++) begin
        assert (!(credit_in[v] && !send[v] && credit_count[v] == CREDIT_FULL))
          else $error("credit returned for tenant %0d with a full counter", v);
        assert (!(send[v] && credit_count[v] == 2'd0))
          else $error("flit of tenant %0d sent without credit", v);
      end
    end
  end

endmodule
