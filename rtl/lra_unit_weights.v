module lra_unit_weights (
  input clk,
  input rst_n,
  input test_mode,
  input job_start,
  input [255:0] beat,
  input load_weights,
  output accept_weights,
  input load_scales,
  output accept_scales,
  input read,
  input read_bank,
  input [7:0] read_address,
  input [7:0] read_strobe,
  output [1:0] bank_full,
  output reg [1:0] weight_ce,
  output reg [1:0] weight_we,
  output reg [7:0] weight_address0,
  output reg [7:0] weight_address1,
  output [127:0] weight_wdata,
  input [127:0] weight_rdata0,
  input [127:0] weight_rdata1,
  output reg [1:0] scale_ce,
  output reg [1:0] scale_we,
  output reg [7:0] scale_address0,
  output reg [7:0] scale_address1,
  output [31:0] scale_wdata,
  input [31:0] scale_rdata0,
  input [31:0] scale_rdata1,
  output reg [7:0] bus_strobe,
  output reg [127:0] bus_data,
  output reg [7:0] bus_scale
);

  // holding registers
  reg weight_writing;
  reg scale_writing;
  wire weight_present;
  wire scale_present;

  lra_unit_hold #(
    .WIDTH(128),
    .WORDS(2)
  ) u_weight_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(load_weights),
    .beat(beat),
    .written(weight_writing),
    .accept(accept_weights),
    .word(weight_wdata),
    .present_next(weight_present)
  );

  lra_unit_hold #(
    .WIDTH(32),
    .WORDS(8),
    .SPARES(2)
  ) u_scale_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(load_scales),
    .beat(beat),
    .written(scale_writing),
    .accept(accept_scales),
    .word(scale_wdata),
    .present_next(scale_present)
  );

  // bank states
  // A bank is free from its last read until its last word is written. Reads
  // and writes therefore never meet in one bank.
  reg [1:0] weight_free;
  reg weight_fill_bank;
  reg [7:0] weight_fill_address;
  reg [1:0] scale_free;
  reg scale_fill_bank;
  reg [5:0] scale_fill_address;
  wire weight_write;
  wire scale_write;
  wire scale_read;
  wire weight_last;
  wire scale_last;
  wire [1:0] weight_done;
  wire [1:0] scale_done;

  assign weight_write = weight_present && weight_free[weight_fill_bank];
  assign scale_write = scale_present && scale_free[scale_fill_bank];
  assign scale_read = read && read_address[1:0] == 2'd0;

  // A bank counts as full in the cycle that launches its last write, so
  // that the group that reads it can start on the next edge. The last word
  // of a bank is never the first of a beat, so it is always held by then and
  // the test needs no look-ahead through the fill input.
  assign weight_last = weight_free[weight_fill_bank] && weight_fill_address == 8'd255;
  assign scale_last = scale_free[scale_fill_bank] && scale_fill_address == 6'd63;
  assign weight_done = ~weight_free | {weight_last && weight_fill_bank, weight_last && !weight_fill_bank};
  assign scale_done = ~scale_free | {scale_last && scale_fill_bank, scale_last && !scale_fill_bank};
  assign bank_full = weight_done & scale_done;

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      weight_free <= 2'b11;
      weight_fill_bank <= 1'b0;
      weight_fill_address <= 8'd0;
    end else begin
      if (weight_write) begin
        weight_fill_address <= weight_fill_address + 8'd1;
        if (weight_fill_address == 8'd255) begin
          weight_free[weight_fill_bank] <= 1'b0;
          weight_fill_bank <= !weight_fill_bank;
        end
      end
      if (read && read_address == 8'd255) begin
        weight_free[read_bank] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      scale_free <= 2'b11;
      scale_fill_bank <= 1'b0;
      scale_fill_address <= 6'd0;
    end else begin
      if (scale_write) begin
        scale_fill_address <= scale_fill_address + 6'd1;
        if (scale_fill_address == 6'd63) begin
          scale_free[scale_fill_bank] <= 1'b0;
          scale_fill_bank <= !scale_fill_bank;
        end
      end
      if (scale_read && read_address[7:2] == 6'd63) begin
        scale_free[read_bank] <= 1'b1;
      end
    end
  end

  // bank ports
  always @(posedge clk) begin
    if (!rst_n) begin
      weight_ce <= 2'b00;
      weight_we <= 2'b00;
      scale_ce <= 2'b00;
      scale_we <= 2'b00;
      weight_writing <= 1'b0;
      scale_writing <= 1'b0;
    end else begin
      weight_ce[0] <= (read && !read_bank) || (weight_write && !weight_fill_bank);
      weight_ce[1] <= (read && read_bank) || (weight_write && weight_fill_bank);
      weight_we[0] <= weight_write && !weight_fill_bank;
      weight_we[1] <= weight_write && weight_fill_bank;
      scale_ce[0] <= (scale_read && !read_bank) || (scale_write && !scale_fill_bank);
      scale_ce[1] <= (scale_read && read_bank) || (scale_write && scale_fill_bank);
      scale_we[0] <= scale_write && !scale_fill_bank;
      scale_we[1] <= scale_write && scale_fill_bank;
      weight_writing <= weight_write;
      scale_writing <= scale_write;
    end
  end

  always @(posedge clk) begin
    weight_address0 <= read && !read_bank ? read_address : weight_fill_address;
    weight_address1 <= read && read_bank ? read_address : weight_fill_address;
    scale_address0 <= scale_read && !read_bank ? {2'd0, read_address[7:2]} : {2'd0, scale_fill_address};
    scale_address1 <= scale_read && read_bank ? {2'd0, read_address[7:2]} : {2'd0, scale_fill_address};
  end

  // read pipeline
  reg [1:0] read_valid;
  reg [1:0] read_bank_delay;
  reg [3:0] byte_delay;
  reg [7:0] strobe_delay1;
  reg [7:0] strobe_delay2;
  reg [31:0] scale_word;
  wire [127:0] weight_rdata;
  wire [31:0] scale_rdata;
  wire [31:0] scale_current;
  wire [1:0] byte_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 2'b00;
      strobe_delay1 <= 8'd0;
      strobe_delay2 <= 8'd0;
      bus_strobe <= 8'd0;
    end else begin
      read_valid <= {read_valid[0], read};
      strobe_delay1 <= read ? read_strobe : 8'd0;
      strobe_delay2 <= strobe_delay1;
      bus_strobe <= strobe_delay2;
    end
  end

  always @(posedge clk) begin
    read_bank_delay <= {read_bank_delay[0], read_bank};
    byte_delay <= {byte_delay[1:0], read_address[1:0]};
  end

  assign byte_select = byte_delay[3:2];
  assign weight_rdata = read_bank_delay[1] ? weight_rdata1 : weight_rdata0;
  assign scale_rdata = read_bank_delay[1] ? scale_rdata1 : scale_rdata0;
  assign scale_current = byte_select == 2'd0 ? scale_rdata : scale_word;

  wire bus_clk;

  lra_clock_gate u_bus_gate (
    .clk(clk),
    .enable(read_valid[1] || !rst_n),
    .test_enable(test_mode),
    .gclk(bus_clk)
  );

  always @(posedge bus_clk) begin
    if (read_valid[1]) begin
      bus_data <= weight_rdata;
      bus_scale <= scale_current[8 * byte_select +: 8];
      if (byte_select == 2'd0) begin
        scale_word <= scale_rdata;
      end
    end
  end

endmodule
