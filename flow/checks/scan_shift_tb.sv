// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, cycles, probe count and file names of the run
  `include "scan_shift_setup.svh"

  localparam real PERIOD = 10.0;
  localparam int PROGRESS_STEPS = 10;

  logic                   scan_clock = 1'b0;
  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;
  wire  [PROBE_COUNT-1:0] probe;
  logic [CHAIN_COUNT-1:0] pattern [CYCLES];

  // Netlist under test and the flop outputs that it probes
  `include "scan_shift_dut.svh"

  integer samples;
  integer cycle;
  integer index;

  initial begin
    $readmemb(PATTERN_FILE, pattern);
    samples = $fopen(SAMPLE_FILE, "w");
    if (samples == 0) begin
      $display("scan: error cannot write %s", SAMPLE_FILE);
      $finish;
    end
    $display("scan: shifting %0d cycles into %0d chains", CYCLES, CHAIN_COUNT);
    $fflush();

    // Apply each bit in the low phase and sample scan_out just before the rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2 - 1.0);
      $fwrite(samples, "%b\n", scan_out);
      #1.0;
      scan_clock = 1'b1;
      #(PERIOD / 2);
      scan_clock = 1'b0;
      if ((cycle + 1) % (CYCLES / PROGRESS_STEPS) == 0) begin
        $display("scan: cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush();
      end
    end

    // Record the probed flop outputs after the last edge
    #1.0;
    for (index = 0; index < PROBE_COUNT; index = index + 1) begin
      $fwrite(samples, "probe %0d %b\n", index, probe[index]);
    end
    $fclose(samples);
    $display("scan: shift done");
    $finish;
  end

endmodule
