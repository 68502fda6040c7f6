// Separable VC and switch allocator

module vc_switch_allocator
  import noc_pkg::*;
(
  input  logic [NUM_PORTS-1:0]                 input_clk,
  input  logic [NUM_PORTS-1:0]                 output_clk,
  input  logic                                 rst_n,

  input  logic [NUM_TENANTS-1:0][NUM_PORTS-1:0] request_output [NUM_PORTS],
  input  logic [NUM_TENANTS-1:0]               front_opens [NUM_PORTS],
  input  logic [NUM_TENANTS-1:0]               front_closes [NUM_PORTS],
  input  logic [NUM_TENANTS-1:0]               credit_available [NUM_PORTS],

  output logic [NUM_TENANTS-1:0]               pick [NUM_PORTS],
  output logic [NUM_TENANTS-1:0]               vc_grant [NUM_PORTS],
  output logic [NUM_PORTS-1:0]                 output_grant [NUM_PORTS],
  output logic [NUM_TENANTS-1:0]               output_send [NUM_PORTS],
  output logic [NUM_PORTS-1:0]                 output_requested
);

  localparam int T = NUM_TENANTS;
  localparam int P = NUM_PORTS;

  // Grant the first request at or after the one-hot start position, flat for speed
  function automatic logic [P-1:0] round_robin(input logic [P-1:0] request, input logic [P-1:0] start);
    logic [P-1:0] grant;

    grant = '0;
    for (int candidate = 0; candidate < P; candidate++) begin
      for (int first = 0; first < P; first++) begin
        logic term;

        term = start[first] & request[candidate];
        for (int step = 0; step < P; step++) begin
          if (step < (candidate - first + P) % P) begin
            term = term & ~request[(first + step) % P];
          end
        end
        grant[candidate] = grant[candidate] | term;
      end
    end
    return grant;
  endfunction

  logic [T-1:0] owner [P][P];
  logic [T-1:0] input_start [P];
  logic [P-1:0] output_start [P];

  logic [T-1:0] eligible [P];
  logic [P-1:0] pick_output [P];
  logic [P-1:0] input_granted;

  // Mark VCs whose output VC has credit and is free or already this input's.
  // Ownership is checked before the input arbiter, so that an input never picks a VC
  // that another input holds while that input waits for a VC held here.
  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [T-1:0][P-1:0] requests;

      requests = request_output[i];
      for (int v = 0; v < T; v++) begin
        logic [P-1:0] available;

        for (int o = 0; o < P; o++) begin
          logic [T-1:0] owned;
          logic [T-1:0] credit;
          logic [T-1:0] mine;

          owned = '0;
          for (int k = 0; k < P; k++) begin
            owned = owned | owner[o][k];
          end
          credit = credit_available[o];
          mine = owner[o][i];
          available[o] = credit[v] & (~owned[v] | mine[v]);
        end
        eligible[i][v] = |(requests[v] & available);
      end
    end
  end

  // Pick one VC per input
  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [P-1:0] padded_request;
      logic [P-1:0] padded_start;

      padded_request = '0;
      padded_start = '0;
      padded_request[T-1:0] = eligible[i];
      padded_start[T-1:0] = input_start[i];
      pick[i] = T'(round_robin(padded_request, padded_start));
    end
  end

  // Find the output of each pick
  always_comb begin
    for (int i = 0; i < P; i++) begin
      logic [T-1:0][P-1:0] requests;
      logic [T-1:0]        chosen;

      requests = request_output[i];
      chosen = pick[i];
      pick_output[i] = '0;
      for (int v = 0; v < T; v++) begin
        pick_output[i] = pick_output[i] | (requests[v] & {P{chosen[v]}});
      end
    end
  end

  // Pick one input per output, never the output's own input
  always_comb begin
    for (int o = 0; o < P; o++) begin
      logic [P-1:0] contender;

      for (int i = 0; i < P; i++) begin
        logic [P-1:0] target;

        target = pick_output[i];
        contender[i] = target[o] & (i != o);
      end
      output_grant[o] = round_robin(contender, output_start[o]);
    end
  end

  // Collect the grants
  always_comb begin
    for (int i = 0; i < P; i++) begin
      input_granted[i] = 1'b0;
      for (int o = 0; o < P; o++) begin
        logic [P-1:0] grant;

        grant = output_grant[o];
        input_granted[i] = input_granted[i] | grant[i];
      end
      vc_grant[i] = pick[i] & {T{input_granted[i]}};
    end

    for (int o = 0; o < P; o++) begin
      logic [P-1:0] grant;

      grant = output_grant[o];
      output_send[o] = '0;
      for (int i = 0; i < P; i++) begin
        output_send[o] = output_send[o] | (pick[i] & {T{grant[i]}});
      end
    end
  end

  // Tell the output gates which outputs are requested
  always_comb begin
    output_requested = '0;
    for (int i = 0; i < P; i++) begin
      logic [T-1:0][P-1:0] requests;

      requests = request_output[i];
      for (int v = 0; v < T; v++) begin
        output_requested = output_requested | requests[v];
      end
    end
  end

  // Advance input pointers to one past the granted VC
  for (genvar i = 0; i < P; i++) begin : gen_input
    logic [T-1:0] start;

    always_ff @(posedge input_clk[i]) begin
      if (!rst_n) begin
        start <= T'(1);
      end else if (input_granted[i]) begin
        start <= {pick[i][T-2:0], pick[i][T-1]};
      end
    end

    assign input_start[i] = start;
  end

  // Advance output pointers and track output VC ownership
  for (genvar o = 0; o < P; o++) begin : gen_output
    logic [P-1:0] start;
    logic [P-1:0] grant;
    logic [T-1:0] claim;
    logic [T-1:0] release_vc;

    assign grant = output_grant[o];

    // Claim on a head, release on a tail, of the VC sent here
    always_comb begin
      claim = '0;
      release_vc = '0;
      for (int i = 0; i < P; i++) begin
        claim = claim | (pick[i] & front_opens[i] & {T{grant[i]}});
        release_vc = release_vc | (pick[i] & front_closes[i] & {T{grant[i]}});
      end
    end

    always_ff @(posedge output_clk[o]) begin
      if (!rst_n) begin
        start <= P'(1);
      end else if (|grant) begin
        start <= {grant[P-2:0], grant[P-1]};
      end
    end

    for (genvar i = 0; i < P; i++) begin : gen_owner
      logic [T-1:0] owned_by;

      always_ff @(posedge output_clk[o]) begin
        if (!rst_n) begin
          owned_by <= '0;
        end else if (grant[i]) begin
          owned_by <= (owned_by | claim) & ~release_vc;
        end
      end

      assign owner[o][i] = owned_by;
    end

    assign output_start[o] = start;

    // Check the output arbiter
    always_ff @(posedge output_clk[o]) begin
      if (rst_n) begin
        assert ((grant & (grant - P'(1))) == '0)
          else $error("output %0d: more than one input granted", o);
        assert ((start != '0) && ((start & (start - P'(1))) == '0))
          else $error("output %0d: arbiter pointer not one-hot", o);
      end
    end
  end

endmodule
