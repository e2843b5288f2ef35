// Shared by the arf_lane and arf_top testbenches

  // Clocks
  // aclk toggles on every rising clk edge, so its rising edges fall on every other rising clk edge.
  // The lane bench leaves aclk unconnected.
  real period_ns = 8.62;
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Failure report and watchdog
  longint cycle = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $fatal(1, "%s", reason);
  endtask

  task automatic count_cycle();
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fail("watchdog expired");
  endtask

  // Run options and pass report
  string test_name;
  int seed = 1;

  task automatic read_run_options(input string default_test);
    test_name = default_test;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  endtask

  task automatic report_pass(input string level);
    $display("%s run %s done at cycle %0d", level, test_name, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Reset phase
  // Reset edges are placed between clock edges so that no edge sees a reset change at the same time.
  function automatic real random_phase();
    real fraction;
    fraction = 0.05 + 0.4 * real'($urandom_range(0, 1000)) / 1000.0;
    if ($urandom_range(0, 1) == 1) fraction = fraction + 0.5;
    return fraction * period_ns;
  endfunction

  // Case files
  // Each entry is one bit wider than its file line, and the spare bit marks a line that was never read.
  logic [32:0] config_vec [0:CONFIG_LINES-1];
  logic [64:0] steer_vec [0:STEER_LINES-1];

  task automatic read_config(input string folder);
    for (int i = 0; i < CONFIG_LINES; i++) config_vec[i] = {1'b1, 32'h0};
    $readmemh({folder, "config.hex"}, config_vec);
    for (int i = 0; i < CONFIG_LINES; i++)
      if (config_vec[i][32]) fail({folder, "config.hex is short"});
  endtask

  task automatic read_steering(input string folder);
    for (int i = 0; i < STEER_LINES; i++) steer_vec[i] = {1'b1, 64'h0};
    $readmemh({folder, "steer.hex"}, steer_vec);
    for (int i = 0; i < STEER_LINES; i++)
      if (steer_vec[i][64]) fail({folder, "steer.hex is short"});
  endtask

  function automatic logic [31:0] steer_half(input int line, input bit half);
    return half ? steer_vec[line][63:32] : steer_vec[line][31:0];
  endfunction

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Traffic counters
  // The test thread changes these only after a rising clk edge, and the monitor acts only on falling edges.
  int source_index = 0;
  int source_end = 0;
  bit source_random = 1'b0;
  int expect_index = 0;
  bit sink_check = 1'b0;
  bit sink_stalls = 1'b0;
  int stall_left = 0;

  // Sink ready with random stalls
  function automatic bit sink_ready(input int longest_stall);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (sink_stalls && $urandom_range(0, 63) == 0) begin
      stall_left = $urandom_range(0, longest_stall);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_checked(input int count);
    while (expect_index < count) @(posedge clk);
  endtask

  task automatic wait_accepted(input int count);
    while (source_index < count) @(posedge clk);
  endtask
