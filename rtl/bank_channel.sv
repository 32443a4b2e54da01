module bank_channel
  import cas_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              issue_now,
  input  logic              issue_valid,
  input  logic [ADDR_W-1:0] issue_addr,
  input  logic [DATA_W-1:0] issue_compare,
  input  logic [DATA_W-1:0] issue_swap,
  input  logic [ID_W-1:0]   issue_id,
  output logic              credit_ok,

  output logic              bank_req_valid,
  output logic [ADDR_W-1:0] bank_req_addr,
  output logic [DATA_W-1:0] bank_req_compare,
  output logic [DATA_W-1:0] bank_req_swap,
  output logic [ID_W-1:0]   bank_req_id,
  input  logic              bank_credit,
  input  logic              bank_rsp_valid,
  input  logic [ID_W-1:0]   bank_rsp_id,
  input  logic [DATA_W-1:0] bank_rsp_data,
  input  logic              bank_rsp_nack,

  output logic              rsp_valid,
  output logic [ID_W-1:0]   rsp_id,
  output logic [DATA_W-1:0] rsp_data,
  output logic              rsp_nack
);

  logic                credit_in;
  logic [CREDIT_W-1:0] credits;

  logic request_data_clk;
  logic request_control_clk;
  logic response_data_clk;
  logic response_control_clk;
  logic credit_clk;

  // request register
  clock_gate u_request_data_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    bank_req_addr <= issue_addr;
    bank_req_compare <= issue_compare;
    bank_req_swap <= issue_swap;
    bank_req_id <= issue_id;
  end

  clock_gate u_request_control_gate (
    .clk         (clk),
    .enable      (~rst_n | issue_valid | bank_req_valid),
    .test_enable (test_enable),
    .gated_clk   (request_control_clk)
  );

  always_ff @(posedge request_control_clk) begin
    if (!rst_n) begin
      bank_req_valid <= 1'b0;
    end else begin
      bank_req_valid <= issue_valid;
    end
  end

  // response register
  clock_gate u_response_data_gate (
    .clk         (clk),
    .enable      (bank_rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (response_data_clk)
  );

  always_ff @(posedge response_data_clk) begin
    rsp_id <= bank_rsp_id;
    rsp_data <= bank_rsp_data;
    rsp_nack <= bank_rsp_nack;
  end

  clock_gate u_response_control_gate (
    .clk         (clk),
    .enable      (~rst_n | bank_rsp_valid | rsp_valid),
    .test_enable (test_enable),
    .gated_clk   (response_control_clk)
  );

  always_ff @(posedge response_control_clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= bank_rsp_valid;
    end
  end

  // credits
  // the counter is taken at the issue decision, one cycle before the request register, so a
  // credit is never spent twice. a registered credit pulse can be spent in the cycle before it is
  // counted, which keeps the credit loop at 23 cycles for the 24 credits.
  clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (~rst_n | bank_credit | credit_in | issue_now),
    .test_enable (test_enable),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= bank_credit;
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(issue_now);
    end
  end

  assign credit_ok = (credits != '0) | credit_in;

endmodule
