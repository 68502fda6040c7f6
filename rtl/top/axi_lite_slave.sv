// AXI4-Lite register port

module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_force,
  input  logic        scan_en,

  // Write address and data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,

  // Write response
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,

  // Read address and data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Handshake with the core engine
  input  logic        core_reset,
  input  logic        core_idle,
  output logic        core_request,
  output logic        core_request_write,
  output logic [15:2] core_request_address,
  output logic [31:0] core_request_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic [1:0]  core_response
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WRITE_TAKE,
    PORT_READ_TAKE,
    PORT_REQUEST,
    PORT_RESPONSE
  } port_state_t;

  port_state_t port_state;

  logic port_clk;
  logic port_enable;
  logic write_waiting;
  logic read_waiting;
  logic can_take;
  logic take_write;
  logic take_read;
  logic last_was_write;
  logic write_ready;
  logic response_done;
  logic [1:0] response_code;

  // Gate the port by its own activity
  assign port_enable = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | (port_state != PORT_IDLE) | !rst_n | clock_force;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Pick the next access, alternating when both wait
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;
  assign can_take = (port_state == PORT_IDLE) && !core_reset && core_idle;
  assign take_write = can_take && write_waiting && (!read_waiting || !last_was_write);
  assign take_read = can_take && read_waiting && !take_write;

  assign response_done = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  // Answer SLVERR for an access caught by a core reset
  assign response_code = core_reset ? RESPONSE_SLVERR : core_response;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // Step the port
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      last_was_write <= 1'b0;
      write_ready <= 1'b0;
      s_axi_arready <= 1'b0;
      core_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (take_write) begin
            port_state <= PORT_WRITE_TAKE;
            write_ready <= 1'b1;
            last_was_write <= 1'b1;
          end else if (take_read) begin
            port_state <= PORT_READ_TAKE;
            s_axi_arready <= 1'b1;
            last_was_write <= 1'b0;
          end
        end
        PORT_WRITE_TAKE: begin
          write_ready <= 1'b0;
          if ((s_axi_wstrb != 4'hF) || core_reset) begin
            port_state <= PORT_RESPONSE;
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESPONSE_SLVERR;
          end else begin
            port_state <= PORT_REQUEST;
            core_request <= 1'b1;
          end
        end
        PORT_READ_TAKE: begin
          s_axi_arready <= 1'b0;
          if (core_reset) begin
            port_state <= PORT_RESPONSE;
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESPONSE_SLVERR;
            s_axi_rdata <= '0;
          end else begin
            port_state <= PORT_REQUEST;
            core_request <= 1'b1;
          end
        end
        PORT_REQUEST: begin
          if (core_reset || core_ack) begin
            port_state <= PORT_RESPONSE;
            core_request <= 1'b0;
            if (core_request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= response_code;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= response_code;
              s_axi_rdata <= core_reset ? 32'd0 : core_rdata;
            end
          end
        end
        default: begin
          if (response_done) begin
            port_state <= PORT_IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the access toward the core
  always_ff @(posedge port_clk) begin
    if (port_state == PORT_WRITE_TAKE) begin
      core_request_write <= 1'b1;
      core_request_address <= s_axi_awaddr[15:2];
      core_request_wdata <= s_axi_wdata;
    end else if (port_state == PORT_READ_TAKE) begin
      core_request_write <= 1'b0;
      core_request_address <= s_axi_araddr[15:2];
    end
  end

  // Check one response per access and a request only while waiting for the core
  one_response: assert property (@(posedge clk) disable iff (!rst_n) !(s_axi_bvalid && s_axi_rvalid));
  response_in_state: assert property (@(posedge clk) disable iff (!rst_n) !(s_axi_bvalid || s_axi_rvalid) || (port_state == PORT_RESPONSE));
  request_in_state: assert property (@(posedge clk) disable iff (!rst_n) !core_request || (port_state == PORT_REQUEST));

endmodule
