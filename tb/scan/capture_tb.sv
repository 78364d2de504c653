`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 4096;
  localparam logic EXPECTED = 1'b1;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  tuberose_scr dut (
    .clk       (clk),
    .hclk      (clk),
    .rst_n     (rst_n),
    .hresetn   (1'b1),
    .scan_en   (scan_en),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  function automatic void fail(string reason);
    $display("capture: %s", reason);
    $display("capture: FAIL");
    $fatal(1, "%s", reason);
  endfunction

  string order_file;
  int chain;
  int position;
  int flops;
  string output_pin;
  int inversions_before;
  int inversions_after;

  // header, then: chain position flops output inversions_before inversions_after
  task automatic read_order();
    int file;
    string header;
    string line;
    if (!$value$plusargs("chain_order=%s", order_file)) fail("no +chain_order=FILE");
    file = $fopen(order_file, "r");
    if (file == 0) fail($sformatf("cannot open %s", order_file));
    void'($fgets(header, file));
    if ($fgets(line, file) == 0 ||
        $sscanf(line, "%d %d %d %s %d %d", chain, position, flops, output_pin, inversions_before,
                inversions_after) != 6) begin
      fail($sformatf("no chain position in %s", order_file));
    end
    $fclose(file);
    if (chain < 0 || chain >= CHAINS) fail($sformatf("chain %0d is out of range", chain));
    if (flops < 1 || flops > MAX_LENGTH || position < 1 || position > flops) begin
      fail($sformatf("flop %0d of %0d cannot be on a chain", position, flops));
    end
    if (output_pin != "QN" && output_pin != "Q") fail($sformatf("output pin %s", output_pin));
  endtask

  initial begin
    int load_cycles;
    int load_cycle;
    int unload_cycles;
    logic inverted_after;
    logic read;
    bit pattern[];

    read_order();
    $display("capture: first stage is flop %0d of %0d on chain %0d", position, flops, chain);

    // Every chain takes the same random bits, and the longest tile chain fits into the default length.
    // The bit meant for the first stage is the complement of the expected capture, so a missing capture
    // shows as a failure.
    if (!$value$plusargs("load_cycles=%d", load_cycles)) load_cycles = 2048;
    if (load_cycles < flops) fail($sformatf("%0d load cycles fill no chain of %0d flops", load_cycles, flops));
    pattern = new[load_cycles];
    foreach (pattern[cycle]) pattern[cycle] = 1'($urandom);
    load_cycle = load_cycles - position;
    pattern[load_cycle] = !EXPECTED ^ inversions_before[0];

    // load
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      @(negedge clk);
      scan_in = {CHAINS{pattern[cycle]}};
    end
    @(negedge clk);
`ifdef CAPTURE_PEEK
    $display("capture: loaded %b at the first stage's output (diagnostic)",
             dut.\u_reset_ctrl.u_sync.meta$_DFF_P_ .QN);
`endif

    // capture
    scan_en = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    rst_n = 1'b1;
`ifdef CAPTURE_PEEK
    $display("capture: captured %b at the first stage's output (diagnostic)",
             dut.\u_reset_ctrl.u_sync.meta$_DFF_P_ .QN);
`endif

    // unload
    unload_cycles = flops - position;
    for (int cycle = 0; cycle < unload_cycles; cycle++) begin
      @(negedge clk);
    end
    inverted_after = (output_pin == "QN") ^ inversions_after[0];
    read = scan_out[chain] ^ inverted_after;
    $display("capture: scan_out[%0d] read %b after %0d shifts, %0d inversions on the way", chain,
             scan_out[chain], unload_cycles, (output_pin == "QN") + inversions_after);

    $display("capture: first stage of the core reset synchronizer captured %b (expected %b)", read, EXPECTED);
    if (read !== EXPECTED) fail("wrong or unknown capture");
    $display("capture: PASS");
    $finish;
  end

endmodule
