module art_regs
  import art_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,

  input  logic        access_req,
  input  logic [11:0] access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] answer_rdata,
  output logic        answer_error,

  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] event_rdata,
  input  logic        event_hit,
  input  logic [31:0] range_rdata,
  input  logic        range_hit,

  input  logic [31:0] status_in,
  input  logic        irq_or,
  output logic        core_irq
);

  // ring request seen in this domain
  logic req_seen;

  art_sync u_req_sync (
    .clk      (clk),
    .data_in  (access_req),
    .data_out (req_seen)
  );

  // one access per req rise
  // taken comes out of reset set, so a req left high across a core reset is
  // never served twice. The ring answers that access with CORE_RESET.
  // A rise is served even when a ring reset has cleared req since, because
  // the node claimed the access and its request registers hold in reset.
  logic taken;
  logic start;

  assign start = req_seen & ~taken;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      taken <= 1'b1;
    end else if (!req_seen) begin
      taken <= 1'b0;
    end else if (start) begin
      taken <= 1'b1;
    end
  end

  // held ring request, stable while req is high
  always_ff @(posedge clk) begin
    if (start) begin
      reg_addr <= access_addr;
      reg_write <= access_write;
      reg_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      reg_access <= 1'b0;
    end else begin
      reg_access <= start;
    end
  end

  // local registers
  logic irq_enable;
  logic local_hit;
  logic [31:0] local_rdata;

  always_comb begin
    local_hit = 1'b1;
    local_rdata = '0;
    case (reg_addr)
      REG_ID: local_rdata = ID_VALUE;
      REG_CONTROL: local_rdata[0] = irq_enable;
      REG_STATUS: local_rdata = status_in;
      default: local_hit = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      irq_enable <= 1'b0;
    end else if (reg_access && reg_write && reg_addr == REG_CONTROL) begin
      irq_enable <= reg_wdata[0];
    end
  end

  // read select and decode error
  logic [31:0] read_data;
  logic decode_error;

  always_comb begin
    if (local_hit) begin
      read_data = local_rdata;
    end else if (event_hit) begin
      read_data = event_rdata;
    end else if (range_hit) begin
      read_data = range_rdata;
    end else begin
      read_data = '0;
    end
  end

  assign decode_error = ~(local_hit | event_hit | range_hit);

  // answer, held for the ring until the next access
  always_ff @(posedge clk) begin
    if (reg_access) begin
      answer_rdata <= reg_write ? 32'd0 : read_data;
      answer_error <= decode_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      access_ack <= 1'b0;
    end else if (reg_access) begin
      access_ack <= 1'b1;
    end else if (!req_seen) begin
      access_ack <= 1'b0;
    end
  end

  // interrupt, registered for the ring synchronizer
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_irq <= 1'b0;
    end else begin
      core_irq <= irq_enable & irq_or;
    end
  end

endmodule
