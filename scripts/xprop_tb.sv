`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 20000;
  localparam logic [1:0] NODE = 2'd1;
  localparam int SIGNALS = 19;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic host_req_valid = 1'b0;
  logic [3:0] host_req_opcode = 'x;
  logic [51:0] host_req_addr = 'x;
  logic [1:0] host_req_size = 'x;
  logic [9:0] host_req_tag = 'x;
  logic [255:0] host_req_data = 'x;
  logic [31:0] host_req_be = 'x;
  wire host_req_ready;
  logic host_rsp_ready = 1'b0;
  wire host_rsp_valid;
  wire [9:0] host_rsp_tag;
  wire [1:0] host_rsp_status;
  wire [255:0] host_rsp_data;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = 'x;
  logic [1:0] ring_node_id = NODE;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  wire ring_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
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
  logic [7:0] fab_rsp_tag = 'x;
  logic [1:0] fab_rsp_status = 'x;
  logic [255:0] fab_rsp_data = 'x;
  logic lnk_err_valid = 1'b0;
  logic [1:0] lnk_err_code = 'x;

  honeydew_art dut (.*);

  always #0.5555 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // both resets from power-up, each for its minimum length
  logic core_running = 1'b0;
  logic ring_running = 1'b0;
  int core_cycle = 0;
  int ring_cycle = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    host_rsp_ready = 1'b1;
    core_running = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_running = 1'b1;
  end

  // outputs that must be known in every cycle after reset, and payloads while their valid is 1
  string names [SIGNALS];
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];

  task automatic observe(input int index, input string name, input logic unknown, input int cycle);
    names[index] = name;
    if (unknown) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = cycle;
      end
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_running) begin
      core_cycle++;
      observe(0, "host_req_ready", $isunknown(host_req_ready), core_cycle);
      observe(1, "host_rsp_valid", $isunknown(host_rsp_valid), core_cycle);
      observe(2, "fab_req_valid", $isunknown(fab_req_valid), core_cycle);
      observe(3, "fab_req_opcode", $isunknown(fab_req_opcode), core_cycle);
      observe(4, "fab_req_retry", $isunknown(fab_req_retry), core_cycle);
      observe(5, "fab_req_tag", $isunknown(fab_req_tag), core_cycle);
      observe(6, "fab_req_size", $isunknown(fab_req_size), core_cycle);
      observe(7, "fab_req_be", $isunknown(fab_req_be), core_cycle);
      observe(8, "fab_req_last", $isunknown(fab_req_last), core_cycle);
      observe(9, "scan_out", $isunknown(scan_out), core_cycle);
      observe(10, "host_rsp_tag", host_rsp_valid === 1'b1 && $isunknown(host_rsp_tag), core_cycle);
      observe(11, "host_rsp_status", host_rsp_valid === 1'b1 && $isunknown(host_rsp_status), core_cycle);
      observe(12, "host_rsp_data", host_rsp_valid === 1'b1 && $isunknown(host_rsp_data), core_cycle);
      observe(13, "fab_req_dest", fab_req_valid === 1'b1 && $isunknown(fab_req_dest), core_cycle);
      observe(14, "fab_req_addr", fab_req_valid === 1'b1 && $isunknown(fab_req_addr), core_cycle);
      observe(15, "fab_req_data", fab_req_valid === 1'b1 && $isunknown(fab_req_data), core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_running) begin
      ring_cycle++;
      observe(16, "ring_out_valid", $isunknown(ring_out_valid), ring_cycle);
      observe(17, "ring_irq", $isunknown(ring_irq), ring_cycle);
      observe(18, "ring_out_data", ring_out_valid === 1'b1 && $isunknown(ring_out_data), ring_cycle);
    end
  end

  // fabric partner: credits, and a reply to the last flit of each request six cycles later
  int flits = 0;
  int credits_due [TIMEOUT_CYCLES];
  logic [7:0] reply_tag [TIMEOUT_CYCLES];
  logic reply_due [TIMEOUT_CYCLES];
  int host_replies = 0;

  initial begin
    for (int cycle = 0; cycle < TIMEOUT_CYCLES; cycle++) begin
      credits_due[cycle] = (cycle >= 10 && cycle < 18) ? 1 : 0;
      reply_due[cycle] = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (core_running && core_cycle < TIMEOUT_CYCLES - 8) begin
      if (fab_req_valid === 1'b1) begin
        flits++;
        credits_due[core_cycle + 3]++;
        if (fab_req_last === 1'b1) begin
          reply_due[core_cycle + 6] = 1'b1;
          reply_tag[core_cycle + 6] = fab_req_tag;
        end
      end
      if (host_rsp_valid === 1'b1) begin
        host_replies++;
      end
      fab_crd_return = credits_due[core_cycle] > 0;
      if (credits_due[core_cycle] > 1) begin
        credits_due[core_cycle + 1] += credits_due[core_cycle] - 1;
      end
      fab_rsp_valid = reply_due[core_cycle];
      fab_rsp_tag = reply_due[core_cycle] ? reply_tag[core_cycle] : 'x;
      fab_rsp_status = reply_due[core_cycle] ? 2'd0 : 'x;
      fab_rsp_data = reply_due[core_cycle] ? {8{32'h1234_5678}} : 'x;
    end
  end

  // host requests, payload unknown while not offered
  logic watchdog = 1'b0;

  task automatic host_request(input logic [3:0] opcode, input logic [51:0] address, input logic [1:0] size,
                              input logic [9:0] tag, input logic [31:0] byte_enables);
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_opcode = opcode;
    host_req_addr = address;
    host_req_size = size;
    host_req_tag = tag;
    host_req_data = {8{32'hA5A5_0000 | 32'(tag)}};
    host_req_be = byte_enables;
    @(posedge clk);
    while (host_req_ready !== 1'b1 && !watchdog) begin
      @(posedge clk);
    end
    @(negedge clk);
    host_req_valid = 1'b0;
    host_req_opcode = 'x;
    host_req_addr = 'x;
    host_req_size = 'x;
    host_req_tag = 'x;
    host_req_data = 'x;
    host_req_be = 'x;
  endtask

  // ring master, one access at a time
  int ring_errors = 0;

  task automatic ring_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, write, NODE, 2'b00, 14'd0, address, write ? data : 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    waited = 0;
    while (!(ring_out_valid === 1'b1 && ring_out_data[63] === 1'b1 && ring_out_data[61:60] === NODE) &&
           waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 200 || ring_out_data[59:58] !== 2'b00) begin
      $display("ring access to 0x%03h got no OK response", address);
      ring_errors++;
    end
  endtask

  // idle, a little traffic, idle
  int cycles_waited;

  initial begin
    wait (core_running && ring_running);
    repeat (IDLE_CYCLES) @(negedge clk);

    // the whole register map as reset
    for (int address = 'h000; address <= 'h034; address += 4) begin
      if (address != 'h00C && address != 'h01C) begin
        ring_access(1'b0, 12'(address), 32'd0);
      end
    end
    for (int address = 'h100; address < 'h300; address += 4) begin
      if (address % 32 != 28) begin
        ring_access(1'b0, 12'(address), 32'd0);
      end
    end

    ring_access(1'b1, 12'h004, 32'd1);
    ring_access(1'b1, 12'h100, 32'h1);
    ring_access(1'b1, 12'h108, 32'hF);
    ring_access(1'b1, 12'h110, 32'h40);
    ring_access(1'b1, 12'h118, 32'h0005_0001);

    host_request(4'd0, 52'h0_0000_0000_1000, 2'd3, 10'd1, 32'hFFFF_FFFF);
    host_request(4'd1, 52'h0_0000_0000_1008, 2'd1, 10'd2, 32'h0);
    host_request(4'd2, 52'h0_0000_0010_0000, 2'd0, 10'd3, 32'h0);
    cycles_waited = 0;
    while ((flits < 2 || host_replies < 2) && cycles_waited < 200) begin
      @(negedge clk);
      cycles_waited++;
    end

    ring_access(1'b0, 12'h014, 32'd0);
    ring_access(1'b1, 12'h010, 32'd1);
    ring_access(1'b0, 12'h018, 32'd0);
    repeat (IDLE_CYCLES) @(negedge clk);
    report();
  end

  initial begin
    #(TIMEOUT_CYCLES * 1.111);
    $display("watchdog after %0d cycles", TIMEOUT_CYCLES);
    watchdog = 1'b1;
    report();
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("%s: unknown in %0d cycles, first in cycle %0d after its reset", names[index],
                 unknown_cycles[index], first_unknown[index]);
        failed++;
      end
    end
    $display("traffic: %0d flits, %0d host replies, %0d ring accesses without an OK response", flits,
             host_replies, ring_errors);
    if (failed > 0) begin
      $display("XPROP FAIL: %0d of %0d outputs unknown after reset", failed, SIGNALS);
    end else if (watchdog || flits < 2 || host_replies < 2 || ring_errors > 0) begin
      $display("XPROP FAIL: traffic did not complete");
    end else begin
      $display("XPROP PASS: %0d outputs known over %0d clk and %0d ring_clk cycles after reset", SIGNALS,
               core_cycle, ring_cycle);
    end
    $finish;
  endtask

endmodule
