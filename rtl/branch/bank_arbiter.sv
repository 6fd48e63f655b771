// Bank arbitration

module bank_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // transform engine, both banks
  input  logic        engine_busy,
  input  logic [1:0]  engine_cs,
  input  logic [1:0]  engine_we,
  input  logic [8:0]  engine_address [2],
  input  logic [63:0] engine_wdata [2],

  // phase-reference unit, one bank a cycle
  input  logic        prs_request,
  input  logic        prs_write,
  input  logic        prs_select,
  input  logic [8:0]  prs_address,
  input  logic [63:0] prs_wdata,
  input  logic [63:0] prs_wmask,

  // readout, reads only
  input  logic        readout_request,
  input  logic        readout_select,
  input  logic [8:0]  readout_address,

  // symbol writer
  input  logic        writer_request,
  input  logic        writer_write,
  input  logic        writer_select,
  input  logic [8:0]  writer_address,
  input  logic [63:0] writer_wdata,
  input  logic [63:0] writer_wmask,

  // symbol bank ports
  output logic [1:0]  bank_cs,
  output logic [1:0]  bank_we,
  output logic [8:0]  bank_address [2],
  output logic [63:0] bank_wdata [2],
  output logic [63:0] bank_wmask [2],

  // weight bank: phase-reference writes, readout reads
  input  logic        weight_write,
  input  logic [8:0]  weight_write_address,
  input  logic        weight_read,
  input  logic [8:0]  weight_read_address,
  output logic        weight_cs,
  output logic        weight_we,
  output logic [8:0]  weight_address,

  // impulse bank: tap copy and the top's history reads
  input  logic        impulse_request,
  input  logic        impulse_write,
  input  logic [7:0]  impulse_address,
  input  logic        history_read,
  input  logic [7:0]  history_address,
  output logic        impulse_cs,
  output logic        impulse_we,
  output logic [7:0]  impulse_bank_address,
  output logic        history_valid
);

  logic [1:0] prs_hit;
  logic [1:0] readout_hit;
  logic [1:0] writer_hit;
  logic       history_pending;

  assign prs_hit     = {prs_request & prs_select, prs_request & ~prs_select};
  assign readout_hit = {readout_request & readout_select, readout_request & ~readout_select};
  assign writer_hit  = {writer_request & writer_select, writer_request & ~writer_select};

  // Select the owner of each symbol bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (engine_busy || engine_cs[b]) begin
        bank_cs[b]      = engine_cs[b];
        bank_we[b]      = engine_we[b];
        bank_address[b] = engine_address[b];
        bank_wdata[b]   = engine_wdata[b];
        bank_wmask[b]   = '1;
      end else if (prs_hit[b]) begin
        bank_cs[b]      = 1'b1;
        bank_we[b]      = prs_write;
        bank_address[b] = prs_address;
        bank_wdata[b]   = prs_wdata;
        bank_wmask[b]   = prs_wmask;
      end else if (readout_hit[b]) begin
        bank_cs[b]      = 1'b1;
        bank_we[b]      = 1'b0;
        bank_address[b] = readout_address;
        bank_wdata[b]   = writer_wdata;
        bank_wmask[b]   = '0;
      end else begin
        bank_cs[b]      = writer_hit[b];
        bank_we[b]      = writer_write;
        bank_address[b] = writer_address;
        bank_wdata[b]   = writer_wdata;
        bank_wmask[b]   = writer_wmask;
      end
    end
  end

  // Select the weight bank access
  assign weight_cs      = weight_write | weight_read;
  assign weight_we      = weight_write;
  assign weight_address = weight_write ? weight_write_address : weight_read_address;

  // Select the impulse bank access
  assign impulse_cs           = impulse_request | history_read;
  assign impulse_we           = impulse_request & impulse_write;
  assign impulse_bank_address = impulse_request ? impulse_address : history_address;

  // Mark the top's read data, two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_pending <= 1'b0;
      history_valid   <= 1'b0;
    end else begin
      history_pending <= history_read & ~impulse_request;
      history_valid   <= history_pending;
    end
  end

  // Check only from 100 ns on. From a random power-up state a domain runs
  // for up to two edges before its synchronized reset asserts.
  // Check one owner a bank in every cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    !((engine_busy || engine_cs != 2'b00) && (prs_request || readout_request || writer_request)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    $onehot0({prs_hit[0], readout_hit[0], writer_hit[0]}) && $onehot0({prs_hit[1], readout_hit[1], writer_hit[1]}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    !(weight_write && weight_read));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 100)
    !(impulse_request && history_read));

endmodule
