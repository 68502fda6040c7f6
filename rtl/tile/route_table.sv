// Per-tenant route table

module route_table
  import noc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_active,
  input  logic                        scan_en,

  input  logic [4:0]                  lookup_column [NUM_PORTS],
  output logic [NUM_TENANTS-1:0][3:0] lookup_entry [NUM_PORTS],

  input  logic                        write_enable,
  input  logic [7:0]                  access_index,
  input  logic [7:0]                  write_data,
  output logic [7:0]                  read_data
);

  localparam int T = NUM_TENANTS;
  localparam int COLUMNS = 32;

  logic [7:0] entry [T][COLUMNS];
  logic [7:0] entry_data;

  // Clear every entry while the reset holds the gates open, and in the cycle after it
  assign entry_data = write_data & {8{~reset_active}};

  // Write one entry per access
  for (genvar t = 0; t < T; t++) begin : gen_tenant
    for (genvar x = 0; x < COLUMNS; x++) begin : gen_column
      logic       entry_write;
      logic       entry_clk;
      logic [7:0] value;

      assign entry_write = write_enable & (access_index == {3'(t), 5'(x)});

      // Clock the entry only when it is written. The gate is the write enable, so the
      // entry has no hold multiplexer and the force input does not open it.
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write | reset_active),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= entry_data;
      end

      assign entry[t][x] = value;
    end
  end

  // Read the code and this input's turn bit of every tenant at the column.
  // The tenant selects the slot that is written, so the read needs no tenant multiplexer.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [COLUMNS-1:0] column_select;
      logic [T-1:0][3:0]  rows;

      for (int x = 0; x < COLUMNS; x++) begin
        column_select[x] = (lookup_column[p] == 5'(x));
      end

      for (int t = 0; t < T; t++) begin
        logic [3:0] row_result;

        row_result = '0;
        for (int x = 0; x < COLUMNS; x++) begin
          logic [7:0] value;

          value = entry[t][x];
          row_result = row_result | ({value[3 + p], value[2:0]} & {4{column_select[x]}});
        end
        rows[t] = row_result;
      end

      lookup_entry[p] = rows;
    end
  end

  // Read one entry for the register port
  always_comb begin
    read_data = '0;
    for (int t = 0; t < T; t++) begin
      for (int x = 0; x < COLUMNS; x++) begin
        if (access_index == {3'(t), 5'(x)}) begin
          read_data = entry[t][x];
        end
      end
    end
  end

endmodule
