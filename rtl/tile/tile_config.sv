// Tile configuration registers

module tile_config
  import noc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gates_open,
  input  logic                   scan_en,

  input  logic                   cfg_req_valid,
  input  logic                   cfg_req_write,
  input  logic [9:0]             cfg_req_addr,
  input  logic [31:0]            cfg_req_wdata,
  output logic                   cfg_rsp_valid,
  output logic [15:0]            cfg_rsp_rdata,

  output logic                   table_write,
  output logic [7:0]             table_index,
  output logic [7:0]             table_write_data,
  input  logic [7:0]             table_read_data,

  output logic [3:0]             exit_mask [NUM_TENANTS],
  output logic [3:0]             slice_row,
  input  logic [NUM_TENANTS-1:0] head_dropped [NUM_PORTS]
);

  localparam int T = NUM_TENANTS;

  // Word addresses
  localparam logic [9:0] EXIT_MASK_BASE = 10'h100;
  localparam logic [9:0] SLICE_ROW_ADDR = 10'h110;
  localparam logic [9:0] DROP_COUNT_BASE = 10'h120;

  logic         config_clk;
  logic         any_drop;
  logic         write_access;
  logic [T-1:0] exit_mask_hit;
  logic         slice_row_hit;
  logic [T-1:0] drop_count_hit;
  logic [15:0]  drop_count [T];
  logic [2:0]   drop_increment [T];
  logic [15:0]  read_value;

  // Decode the register address
  assign write_access = cfg_req_valid & cfg_req_write;
  assign slice_row_hit = (cfg_req_addr == SLICE_ROW_ADDR);

  always_comb begin
    for (int t = 0; t < T; t++) begin
      exit_mask_hit[t] = (cfg_req_addr == EXIT_MASK_BASE + 10'(t));
      drop_count_hit[t] = (cfg_req_addr == DROP_COUNT_BASE + 10'(t));
    end
  end

  // Pass route entry accesses to the table
  assign table_write = write_access & (cfg_req_addr[9:8] == 2'b00);
  assign table_index = cfg_req_addr[7:0];
  assign table_write_data = cfg_req_wdata[7:0];

  // Count dropped packets per tenant over all inputs
  always_comb begin
    any_drop = 1'b0;
    for (int t = 0; t < T; t++) begin
      drop_increment[t] = '0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [T-1:0] dropped;

      dropped = head_dropped[p];
      any_drop = any_drop | (|dropped);
      for (int t = 0; t < T; t++) begin
        drop_increment[t] = drop_increment[t] + 3'(dropped[t]);
      end
    end
  end

  // Open the register clock for accesses, drops and the response pulse
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (cfg_req_valid | cfg_rsp_valid | any_drop | gates_open),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Write exit masks and the slice row
  always_ff @(posedge config_clk) begin
    for (int t = 0; t < T; t++) begin
      if (!rst_n) begin
        exit_mask[t] <= '0;
      end else if (write_access & exit_mask_hit[t]) begin
        exit_mask[t] <= cfg_req_wdata[3:0];
      end
    end
  end

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      slice_row <= '0;
    end else if (write_access & slice_row_hit) begin
      slice_row <= cfg_req_wdata[3:0];
    end
  end

  // Update drop counters, a register write winning over drops
  always_ff @(posedge config_clk) begin
    for (int t = 0; t < T; t++) begin
      logic [16:0] sum;

      sum = {1'b0, drop_count[t]} + 17'(drop_increment[t]);
      if (!rst_n) begin
        drop_count[t] <= '0;
      end else if (write_access & drop_count_hit[t]) begin
        drop_count[t] <= cfg_req_wdata[15:0];
      end else if (sum[16]) begin
        drop_count[t] <= 16'hFFFF;
      end else begin
        drop_count[t] <= sum[15:0];
      end
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    if (cfg_req_addr[9:8] == 2'b00) begin
      read_value[7:0] = table_read_data;
    end
    for (int t = 0; t < T; t++) begin
      if (exit_mask_hit[t]) begin
        read_value[3:0] = exit_mask[t];
      end
      if (drop_count_hit[t]) begin
        read_value[15:0] = drop_count[t];
      end
    end
    if (slice_row_hit) begin
      read_value[3:0] = slice_row;
    end
  end

  // Register the response one cycle after the request
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= cfg_req_valid;
      cfg_rsp_rdata <= (cfg_req_valid & ~cfg_req_write) ? read_value : '0;
    end
  end

endmodule
