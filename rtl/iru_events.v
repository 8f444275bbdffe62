module iru_events (
  input              clk,
  input              rst,

  input      [2:0]   evsrc_valid,
  output     [2:0]   evsrc_ready,
  input      [191:0] evsrc_data,

  output             evt_valid,
  input              evt_ready,
  output     [63:0]  evt_data
);

  reg  [1:0]  last;
  reg  [2:0]  grant;
  reg  [63:0] queue [0:3];
  reg  [1:0]  write_ptr;
  reg  [1:0]  read_ptr;
  reg  [2:0]  count;
  reg         queue_full;
  wire        skid_ready;

  // round robin over the sources

  always @* begin
    grant = 3'b000;
    case (last)
      2'd0:    grant = evsrc_valid[1] ? 3'b010 : evsrc_valid[2] ? 3'b100 : evsrc_valid[0] ? 3'b001 : 3'b000;
      2'd1:    grant = evsrc_valid[2] ? 3'b100 : evsrc_valid[0] ? 3'b001 : evsrc_valid[1] ? 3'b010 : 3'b000;
      default: grant = evsrc_valid[0] ? 3'b001 : evsrc_valid[1] ? 3'b010 : evsrc_valid[2] ? 3'b100 : 3'b000;
    endcase
  end

  wire        push = (|grant) & ~queue_full;
  wire [63:0] push_data = ({64{grant[0]}} & evsrc_data[63:0])
                        | ({64{grant[1]}} & evsrc_data[127:64])
                        | ({64{grant[2]}} & evsrc_data[191:128]);

  assign evsrc_ready = grant & {3{~queue_full}};

  always @(posedge clk) begin
    if (rst)
      last <= 2'd2;
    else if (push)
      last <= grant[0] ? 2'd0 : grant[1] ? 2'd1 : 2'd2;
  end

  // output queue
  wire pop = (count != 3'd0) & skid_ready;

  always @(posedge clk) begin
    if (rst) begin
      write_ptr  <= 2'd0;
      read_ptr   <= 2'd0;
      count      <= 3'd0;
      queue_full <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      if (push & ~pop) begin
        count      <= count + 3'd1;
        queue_full <= (count == 3'd3);
      end else if (pop & ~push) begin
        count      <= count - 3'd1;
        queue_full <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (push)
      queue[write_ptr] <= push_data;
  end

  // port register
  iru_skid #(.WIDTH(64)) u_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (count != 3'd0),
    .in_ready  (skid_ready),
    .in_data   (queue[read_ptr]),
    .out_valid (evt_valid),
    .out_ready (evt_ready),
    .out_data  (evt_data)
  );

endmodule
