module iru_tracker_bounds #(
  parameter ENTRIES = 59
) (
  input        clk,
  input        rst,
  input  [6:0] start_read,
  input        walk_start_valid,
  input  [6:0] head_walk,
  input        write_valid,
  input  [6:0] write_walk
);

  // the drop is read from the walk number a cycle ahead of the write
  reg [6:0] write_walk_before;

  always @(posedge clk) begin
    write_walk_before <= write_walk;
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (start_read < ENTRIES)
        else $error("start queue read pointer %0d past its %0d entries", start_read, ENTRIES);
      if (walk_start_valid)
        assert (head_walk < ENTRIES)
          else $error("walk start of walk %0d, past the %0d tracker entries", head_walk, ENTRIES);
      if (write_valid)
        assert (write_walk_before < ENTRIES)
          else $error("install of walk %0d after a drop read of entry %0d, past %0d", write_walk, write_walk_before, ENTRIES);
    end
  end

endmodule

module iru_walker_bounds #(
  parameter ENTRIES = 59
) (
  input        clk,
  input        rst,
  input        l1_valid,
  input  [6:0] l1_walk,
  input        r2_valid,
  input        r2_out,
  input  [6:0] r2_walk,
  input  [6:0] arq_read
);

  // A beat may carry any ID, so r2_walk can pass the end. Its per-walk state
  // is then unused, since every use depends on r2_out.
  always @(posedge clk) begin
    if (!rst) begin
      if (l1_valid)
        assert (l1_walk < ENTRIES)
          else $error("key read of walk %0d, past the %0d walk entries", l1_walk, ENTRIES);
      if (r2_valid & r2_out)
        assert (r2_walk < ENTRIES)
          else $error("beat of walk %0d taken as outstanding, past the %0d walk entries", r2_walk, ENTRIES);
      assert (arq_read < ENTRIES)
        else $error("read queue pointer %0d past its %0d entries", arq_read, ENTRIES);
    end
  end

endmodule

module iru_queue_bounds #(
  parameter DEPTH       = 8,
  parameter INDEX_WIDTH = 3
) (
  input                   clk,
  input                   rst,
  input [INDEX_WIDTH-1:0] read_index
);

  always @(posedge clk) begin
    if (!rst)
      assert (read_index < DEPTH)
        else $error("queue read index %0d past its %0d entries", read_index, DEPTH);
  end

endmodule

bind iru_tracker iru_tracker_bounds #(.ENTRIES(WALK_ENTRIES)) u_bounds (
  .clk              (clk),
  .rst              (rst),
  .start_read       (start_read),
  .walk_start_valid (walk_start_valid),
  .head_walk        (head_walk),
  .write_valid      (write_valid),
  .write_walk       (write_walk)
);

bind iru_walker iru_walker_bounds #(.ENTRIES(WALK_ENTRIES)) u_bounds (
  .clk      (clk),
  .rst      (rst),
  .l1_valid (l1_valid),
  .l1_walk  (l1_walk),
  .r2_valid (r2_valid),
  .r2_out   (r2_out),
  .r2_walk  (r2_walk),
  .arq_read (arq_read)
);

bind iru_lookup_queue iru_queue_bounds #(.DEPTH(DEPTH), .INDEX_WIDTH(INDEX_WIDTH)) u_bounds (
  .clk        (clk),
  .rst        (rst),
  .read_index (read_index)
);
