module lra_ring_node (
  input ring_clk,
  input ring_rst_n,
  input core_rst_n,
  input ring_in_valid,
  input [31:0] ring_in_data,
  output ring_out_valid,
  output [31:0] ring_out_data,
  output reg shadow_single,
  output reg shadow_adapter,
  output reg [15:0] shadow_sets,
  output reg [15:0] shadow_groups,
  output reg [8:0] shadow_lsb_exp,
  output copy_req,
  input copy_ack,
  input core_busy,
  input core_bad_kind
);

  localparam [5:0] NODE = 6'd5;
  localparam [15:0] IDENTIFIER = 16'h4c52;

  localparam [1:0] TYPE_WRITE = 2'd1;
  localparam [1:0] TYPE_READ = 2'd2;
  localparam [1:0] TYPE_RESPONSE = 2'd3;

  localparam [7:0] ADDRESS_CONTROL = 8'h00;
  localparam [7:0] ADDRESS_SETS = 8'h01;
  localparam [7:0] ADDRESS_GROUPS = 8'h02;
  localparam [7:0] ADDRESS_LSB_EXP = 8'h03;
  localparam [7:0] ADDRESS_STATUS = 8'h04;
  localparam [7:0] ADDRESS_ID = 8'h05;

  // resets
  wire rst_n;
  wire core_running;

  lra_reset_sync u_ring_reset (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .rst_n(rst_n)
  );

  lra_reset_sync u_core_reset (
    .clk(ring_clk),
    .arst_n(core_rst_n),
    .rst_n(core_running)
  );

  // core status
  // These follow the core's reset alone, so that STATUS and the copy
  // handshake show the core's state from the first beat after a ring reset.
  wire ack_seen;
  wire busy_seen;
  wire bad_kind_seen;

  lra_sync2 u_ack_sync (
    .clk(ring_clk),
    .rst_n(core_running),
    .d(copy_ack),
    .q(ack_seen)
  );

  lra_sync2 u_busy_sync (
    .clk(ring_clk),
    .rst_n(core_running),
    .d(core_busy),
    .q(busy_seen)
  );

  lra_sync2 u_bad_kind_sync (
    .clk(ring_clk),
    .rst_n(core_running),
    .d(core_bad_kind),
    .q(bad_kind_seen)
  );

  // beat decode
  wire [1:0] beat_type;
  wire [5:0] beat_node;
  wire [7:0] beat_address;
  wire [15:0] beat_data;
  wire for_node;
  wire take_write;
  wire take_read;

  assign beat_type = ring_in_data[31:30];
  assign beat_node = ring_in_data[29:24];
  assign beat_address = ring_in_data[23:16];
  assign beat_data = ring_in_data[15:0];
  assign for_node = ring_in_valid && beat_node == NODE;
  assign take_write = for_node && beat_type == TYPE_WRITE;
  assign take_read = for_node && beat_type == TYPE_READ;

  // write filter
  reg request;
  reg write_dropped;
  wire copy_pending;
  wire write_status;
  wire write_other;
  wire write_blocked;
  wire write_accepted;
  wire start;

  assign copy_pending = request || ack_seen;
  assign write_status = take_write && beat_address == ADDRESS_STATUS;
  assign write_other = take_write && beat_address != ADDRESS_STATUS;
  assign write_blocked = copy_pending || !core_running;
  assign write_accepted = write_other && !write_blocked;
  assign start = write_accepted && beat_address == ADDRESS_CONTROL && beat_data[0];

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      write_dropped <= 1'b0;
    end else if (write_other && write_blocked) begin
      write_dropped <= 1'b1;
    end else if (write_status && beat_data[2]) begin
      write_dropped <= 1'b0;
    end
  end

  // copy request
  always @(posedge ring_clk) begin
    if (!rst_n || !core_running) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  assign copy_req = request;

  // shadow registers
  // A ring reset that meets a raised request clears the shadows one edge
  // after the request. The core can still take the request for up to three
  // core cycles after it falls, and must then copy the values written before.
  always @(posedge ring_clk) begin
    if (!rst_n) begin
      if (!request) begin
        shadow_single <= 1'b0;
        shadow_adapter <= 1'b0;
        shadow_sets <= 16'd1;
        shadow_groups <= 16'd1;
        shadow_lsb_exp <= 9'd0;
      end
    end else if (write_accepted) begin
      case (beat_address)
        ADDRESS_CONTROL: begin
          shadow_single <= beat_data[1];
          shadow_adapter <= beat_data[2];
        end
        ADDRESS_SETS: shadow_sets <= beat_data;
        ADDRESS_GROUPS: shadow_groups <= beat_data;
        ADDRESS_LSB_EXP: shadow_lsb_exp <= beat_data[8:0];
        default: ;
      endcase
    end
  end

  // read data
  reg [15:0] read_data;

  always @(*) begin
    case (beat_address)
      ADDRESS_CONTROL: read_data = {13'd0, shadow_adapter, shadow_single, 1'b0};
      ADDRESS_SETS: read_data = shadow_sets;
      ADDRESS_GROUPS: read_data = shadow_groups;
      ADDRESS_LSB_EXP: read_data = {7'd0, shadow_lsb_exp};
      ADDRESS_STATUS: read_data = {12'd0, bad_kind_seen, write_dropped, copy_pending, busy_seen};
      ADDRESS_ID: read_data = IDENTIFIER;
      default: read_data = 16'd0;
    endcase
  end

  // outgoing beat
  reg out_valid;
  reg [31:0] out_data;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= ring_in_valid && !take_write;
      if (take_read) begin
        out_data <= {TYPE_RESPONSE, NODE, beat_address, read_data};
      end else if (ring_in_valid) begin
        out_data <= ring_in_data;
      end
    end
  end

  // no beat may leave on the edge that applies the reset
  assign ring_out_valid = out_valid && ring_rst_n;
  assign ring_out_data = out_data;

endmodule
