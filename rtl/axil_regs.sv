module axil_regs
  import cas_pkg::*;
(
  input  logic                     axil_clk,
  input  logic                     pin_rst_n,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     axil_awvalid,
  output logic                     axil_awready,
  input  logic [11:0]              axil_awaddr,
  input  logic                     axil_wvalid,
  output logic                     axil_wready,
  input  logic [31:0]              axil_wdata,
  input  logic [3:0]               axil_wstrb,
  output logic                     axil_bvalid,
  input  logic                     axil_bready,
  output logic [1:0]               axil_bresp,
  input  logic                     axil_arvalid,
  output logic                     axil_arready,
  input  logic [11:0]              axil_araddr,
  output logic                     axil_rvalid,
  input  logic                     axil_rready,
  output logic [31:0]              axil_rdata,
  output logic [1:0]               axil_rresp,

  output logic                     ctrl_enable,
  output logic [CFG_BACKOFF_W-1:0] backoff,
  output logic [CFG_AGE_W-1:0]     age_limit,
  input  logic                     core_in_reset,

  output logic                     stat_busy,
  output logic [STAT_HOPS_W-1:0]   stat_slice,
  output logic [STAT_SEL_W-1:0]    stat_counter,
  input  logic                     reply_valid,
  input  logic [STAT_DATA_W-1:0]   reply_data
);

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] BACKOFF_ADDR = 12'h004;
  localparam logic [11:0] AGE_LIMIT_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [3:0] COUNTER_PAGE = 4'h1;
  localparam logic [CFG_BACKOFF_W-1:0] BACKOFF_RESET = 8'd8;
  localparam logic [CFG_AGE_W-1:0] AGE_LIMIT_RESET = 8'd64;

  logic       port_ready;
  logic       aw_full;
  logic       aw_ctrl;
  logic       aw_backoff;
  logic       aw_age_limit;
  logic       w_full;
  logic [7:0] w_byte;
  logic       w_strobe;
  logic       bvalid;
  logic       bresp_error;
  logic       write;
  logic       write_config;
  logic       config_clk;
  logic       ar_take;
  logic       ar_counter;
  logic       ar_error;
  logic [31:0] ar_word;
  logic       chain_start;
  logic       read_now;
  logic       chain_done;
  logic       rvalid;
  logic       rresp_error;
  logic       rdata_load;
  logic       rdata_clk;

  // Readies drop at the edge after the first that samples the reset pin low, and return two edges after it is released.
  always_ff @(posedge axil_clk) begin
    port_ready <= pin_rst_n & rst_n;
  end

  assign axil_awready = port_ready & ~aw_full;
  assign axil_wready = port_ready & ~w_full;
  assign axil_arready = port_ready & ~rvalid & ~stat_busy;

  // write address and data, in either order
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      if (axil_awvalid && axil_awready) begin
        aw_full <= 1'b1;
      end else if (write) begin
        aw_full <= 1'b0;
      end
      if (axil_wvalid && axil_wready) begin
        w_full <= 1'b1;
      end else if (write) begin
        w_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_awvalid && axil_awready) begin
      aw_ctrl <= axil_awaddr == CTRL_ADDR;
      aw_backoff <= axil_awaddr == BACKOFF_ADDR;
      aw_age_limit <= axil_awaddr == AGE_LIMIT_ADDR;
    end
    if (axil_wvalid && axil_wready) begin
      w_byte <= axil_wdata[7:0];
      w_strobe <= axil_wstrb[0];
    end
  end

  // write and response
  assign write = aw_full & w_full & ~bvalid;
  assign write_config = write & w_strobe & (aw_ctrl | aw_backoff | aw_age_limit);

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      bvalid <= pin_rst_n & (write | (bvalid & ~axil_bready));
      if (write) begin
        bresp_error <= ~(aw_ctrl | aw_backoff | aw_age_limit);
      end
    end
  end

  assign axil_bvalid = bvalid;
  assign axil_bresp = {bresp_error, 1'b0};

  // settings
  clock_gate u_config_gate (
    .clk         (axil_clk),
    .enable      (write_config | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      backoff <= BACKOFF_RESET;
      age_limit <= AGE_LIMIT_RESET;
    end else begin
      if (aw_ctrl) begin
        ctrl_enable <= w_byte[0];
      end
      if (aw_backoff) begin
        backoff <= w_byte;
      end
      if (aw_age_limit) begin
        age_limit <= w_byte;
      end
    end
  end

  // read decode
  assign ar_take = axil_arvalid & axil_arready;
  assign ar_counter = (axil_araddr[11:8] == COUNTER_PAGE) && (axil_araddr[1:0] == 2'b00);

  always_comb begin
    ar_error = 1'b0;
    ar_word = '0;
    case (axil_araddr)
      CTRL_ADDR: ar_word[0] = ctrl_enable;
      BACKOFF_ADDR: ar_word[CFG_BACKOFF_W-1:0] = backoff;
      AGE_LIMIT_ADDR: ar_word[CFG_AGE_W-1:0] = age_limit;
      STATUS_ADDR: ar_word[0] = core_in_reset;
      default: ar_error = ~ar_counter | core_in_reset;
    endcase
  end

  // A counter read goes down the slice chain, unless the core is in reset, which answers it with an error at once.
  assign chain_start = ar_take & ar_counter & ~core_in_reset;
  assign read_now = ar_take & ~chain_start;

  // A reply wins over a core reset seen at the same edge, since the count was taken before the reset began.
  assign chain_done = stat_busy & (reply_valid | core_in_reset);

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      stat_busy <= 1'b0;
      rvalid <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      stat_busy <= chain_start | (stat_busy & ~chain_done);
      rvalid <= pin_rst_n & (read_now | chain_done | (rvalid & ~axil_rready));
      if (read_now) begin
        rresp_error <= ar_error;
      end else if (chain_done) begin
        rresp_error <= ~reply_valid;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (chain_start) begin
      stat_slice <= axil_araddr[7:5];
      stat_counter <= axil_araddr[4:2];
    end
  end

  assign rdata_load = read_now | chain_done | ~rst_n;

  clock_gate u_rdata_gate (
    .clk         (axil_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (stat_busy) begin
      axil_rdata <= reply_valid ? reply_data : '0;
    end else begin
      axil_rdata <= ar_word;
    end
  end

  assign axil_rvalid = rvalid;
  assign axil_rresp = {rresp_error, 1'b0};

endmodule
