module lra_job_ctrl (
  input core_clk,
  input rst_n,
  input test_mode,
  input copy_req,
  input shadow_single,
  input shadow_adapter,
  input [15:0] shadow_sets,
  input [15:0] shadow_groups,
  input [8:0] shadow_lsb_exp,
  input job_done,
  output copy_ack,
  output job_start,
  output job_active,
  output reg cfg_single,
  output reg cfg_adapter,
  output reg [15:0] cfg_sets,
  output reg [15:0] cfg_groups,
  output reg [8:0] cfg_lsb_exp
);

  wire request;

  lra_sync2 u_request_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(copy_req),
    .q(request)
  );

  // handshake
  reg acknowledge;
  reg start;
  reg active;
  wire take;

  assign take = request && !acknowledge && !active;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      active <= 1'b0;
    end else begin
      start <= take;
      if (take) begin
        active <= 1'b1;
      end else if (job_done) begin
        active <= 1'b0;
      end
    end
  end

  assign copy_ack = acknowledge;
  assign job_start = start;
  assign job_active = active;

  // job registers
  // The shadows hold still from the raised request until a ring_clk period
  // after it falls, so they are copied without a synchronizer.
  wire cfg_clk;

  lra_clock_gate u_cfg_gate (
    .clk(core_clk),
    .enable(take || !rst_n),
    .test_enable(test_mode),
    .gclk(cfg_clk)
  );

  always @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_single <= 1'b0;
      cfg_adapter <= 1'b0;
      cfg_sets <= 16'd1;
      cfg_groups <= 16'd1;
      cfg_lsb_exp <= 9'd0;
    end else if (take) begin
      cfg_single <= shadow_single;
      cfg_adapter <= shadow_adapter;
      cfg_sets <= (shadow_sets == 16'd0) ? 16'd1 : shadow_sets;
      cfg_groups <= (shadow_groups == 16'd0) ? 16'd1 : shadow_groups;
      cfg_lsb_exp <= shadow_lsb_exp;
    end
  end

endmodule
