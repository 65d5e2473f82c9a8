`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic host_req_valid = 1'b0;
  logic [3:0] host_req_opcode = '0;
  logic [51:0] host_req_addr = '0;
  logic [1:0] host_req_size = '0;
  logic [9:0] host_req_tag = '0;
  logic [255:0] host_req_data = '0;
  logic [31:0] host_req_be = '0;
  wire host_req_ready;
  logic host_rsp_ready = 1'b0;
  wire host_rsp_valid;
  wire [9:0] host_rsp_tag;
  wire [1:0] host_rsp_status;
  wire [255:0] host_rsp_data;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic [1:0] ring_node_id = '0;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  wire ring_irq;
  wire fab_req_valid;
  wire [3:0] fab_req_opcode;
  wire fab_req_retry;
  wire [7:0] fab_req_tag;
  wire [11:0] fab_req_dest;
  wire [51:0] fab_req_addr;
  wire [1:0] fab_req_size;
  wire [255:0] fab_req_data;
  wire [31:0] fab_req_be;
  wire fab_req_last;
  logic fab_crd_return = 1'b0;
  logic fab_rsp_valid = 1'b0;
  logic [7:0] fab_rsp_tag = '0;
  logic [1:0] fab_rsp_status = '0;
  logic [255:0] fab_rsp_data = '0;
  logic lnk_err_valid = 1'b0;
  logic [1:0] lnk_err_code = '0;

  honeydew_art dut (.*);

  // shift clocks, 100 MHz each
  // ring_clk runs a quarter period behind clk, so a flop of one domain in a chain of the
  // other changes the chain's apparent length instead of shifting unnoticed.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // chain table from the netlist trace
  int length [CHAINS];
  int parity [CHAINS];
  int cycles [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];
  logic shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES + 1];
  int run_cycles;
  int seed;

  initial begin
    string chain_file;
    int file;
    int index;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FLUSH FAIL: no +chains table");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FLUSH FAIL: cannot read %s", chain_file);
      $finish;
    end
    run_cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d %d", index, length[k], parity[k]) != 3 || index != k) begin
        $display("SCAN FLUSH FAIL: chain table %s has no line for chain %0d", chain_file, k);
        $finish;
      end
      run_cycles = (length[k] > run_cycles) ? length[k] : run_cycles;
    end
    $fclose(file);
    run_cycles = run_cycles + WINDOW;
    if (run_cycles > MAX_CYCLES) begin
      $display("SCAN FLUSH FAIL: chains longer than %0d cycles", MAX_CYCLES - WINDOW);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // slow-changing random pattern, so the logic behind the flops stays quiet
  function automatic logic next_bit(logic previous);
    return ($urandom % 8 == 0) ? ~previous : previous;
  endfunction

  task automatic shift(int k);
    int m;
    m = cycles[k];
    if (m >= 1) begin
      shifted_out[k][m] = scan_out[k];
      if (length[k] > 0 && m >= length[k]) begin
        if ($isunknown(scan_out[k])) begin
          unknowns[k]++;
        end else if (scan_out[k] !== (shifted_in[k][m - length[k]] ^ parity[k][0])) begin
          errors[k]++;
        end
      end
    end
    if (m < run_cycles) begin
      shifted_in[k][m] = next_bit(m > 0 ? shifted_in[k][m - 1] : 1'b0);
      scan_in[k] = shifted_in[k][m];
    end
    cycles[k] = m + 1;
  endtask

  // drive before each rising edge, sample one cycle later before the next drive
  logic clk_done = 1'b0;
  logic ring_done = 1'b0;

  initial begin
    void'($urandom(seed));
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      if (k != RING_CHAIN) begin
        shift(k);
      end
    end
    while (cycles[0] <= run_cycles) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (k != RING_CHAIN) begin
          shift(k);
        end
      end
    end
    clk_done = 1'b1;
  end

  initial begin
    #1;
    shift(RING_CHAIN);
    while (cycles[RING_CHAIN] <= run_cycles) begin
      @(negedge ring_clk);
      shift(RING_CHAIN);
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (clk_done && ring_done);
    report();
  end

  // delay at which the output follows the input over the last window, either polarity
  function automatic int observed_length(int k);
    int matched;
    logic polarity;
    for (int delay = 1; delay <= run_cycles - WINDOW; delay++) begin
      matched = 1;
      polarity = shifted_out[k][run_cycles] ^ shifted_in[k][run_cycles - delay];
      for (int m = run_cycles - WINDOW + 1; m <= run_cycles && matched; m++) begin
        if (shifted_out[k][m] !== (shifted_in[k][m - delay] ^ polarity)) begin
          matched = 0;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  task automatic report();
    int failed;
    int checked;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      checked = (length[k] > 0) ? run_cycles - length[k] + 1 : 0;
      if (length[k] <= 0) begin
        $display("chain %0d: not intact in the netlist, scan_out[%0d] is %b after %0d cycles", k, k,
                 scan_out[k], run_cycles);
        failed++;
      end else if (errors[k] > 0 || unknowns[k] > 0) begin
        $display("chain %0d: %0d flops, %0d of %0d cycles wrong and %0d unknown, output follows at %0d cycles", k,
                 length[k], errors[k], checked, unknowns[k], observed_length(k));
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d cycles checked", k, length[k], checked);
      end
    end
    if (failed > 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS");
    end
    $finish;
  endtask

endmodule
