// Bench reporting and shared types

package bench_common_pkg;

  // Core clock edges since time zero, kept by the bench top
  longint cycle = 0;

  int error_count = 0;
  int max_errors = 1;
  bit verdict_printed = 0;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          together;
    realtime     submitted;
  } axi_request_t;

  typedef struct {
    bit          answered;
    logic [1:0]  resp;
    logic [31:0] data;
    longint      accept_cycle;
    longint      response_cycle;
  } axi_result_t;

  // State of the bench's own random sequence, seeded from +seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Draw every random number from one xorshift sequence, so that +seed steers the whole run
  class bench_random;

    static function void seed(int value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(value)) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) random_state = 1;
    endfunction

    static function int unsigned word();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    // A number from low to high inclusive, in either order like $urandom_range
    static function int range(int high, int low);
      int first;
      int last;
      first = high < low ? high : low;
      last = high < low ? low : high;
      return first + int'(word() % (32'(last - first) + 1));
    endfunction

  endclass

  function automatic int unsigned random_word();
    return bench_random::word();
  endfunction

  function automatic int random_range(int high, int low = 0);
    return bench_random::range(high, low);
  endfunction

  // Reporting lives in a class so that simulators call it rather than copy it into every caller
  class bench_log;

    // Report an error, and end the run once enough are seen
    static function void error(string message);
      error_count++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (error_count >= max_errors && !verdict_printed) begin
        verdict_printed = 1;
        $display("BENCH FAIL %s", message);
        $finish;
      end
    endfunction

    // Print a progress line
    static function void progress(string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    // Print a figure for signoff
    static function void figure(string name, real value);
      $display("FIGURE %s %0.2f", name, value);
    endfunction

  endclass

endpackage
