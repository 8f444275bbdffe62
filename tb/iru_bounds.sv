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

module iru_hit_latency #(
  parameter LIMIT = 7
) (
  input        clk,
  input        rst,
  input        read,
  input        lookup,
  input        malformed,
  input        replayed,
  input        composed,
  input [31:0] key,
  input        queue_valid,
  input        irq_valid,
  input        irq_ready
);

  typedef struct {
    int        read_cycle;
    bit        first_pass;
    bit        contended;
    bit [31:0] key;
  } item_t;

  int    cycle;
  item_t reads[$];
  item_t outputs[$];
  bit    shown;
  int    counts[int];
  int    hits;
  int    left_out;
  int    left_out_worst;
  int    worst;

  // A hit is judged when it came from the FIFO and hit on its first pass,
  // without a replay, and in every cycle from the read to the one before its
  // interrupt the interrupt queue was empty and irq_ready refused no
  // interrupt. Nothing else can hold it, since the pipeline never stops once
  // an item has entered cycle 0.
  always @(posedge clk) begin
    if (rst) begin
      reads.delete();
      outputs.delete();
      shown = 1'b0;
    end else begin
      cycle++;

      // fifo read
      if (read) begin
        item_t item;
        item.read_cycle = cycle;
        item.first_pass = 1'b0;
        item.contended = 1'b0;
        item.key = '0;
        reads.push_back(item);
      end

      // cycle 5, in the order of cycle 0
      if ((lookup & ~replayed) | malformed) begin
        item_t item;
        if (reads.size() == 0)
          $error("an item from the FIFO reached cycle 5 with no read recorded");
        else
          item = reads.pop_front();
        if (composed) begin
          item.first_pass = 1'b1;
          item.key = key;
          outputs.push_back(item);
        end
      end else if (composed) begin
        item_t item;
        item.read_cycle = cycle;
        item.first_pass = 1'b0;
        item.contended = 1'b0;
        item.key = key;
        outputs.push_back(item);
      end

      // first cycle of an interrupt at the port
      if (irq_valid & ~shown) begin
        if (outputs.size() == 0)
          $error("an interrupt at the port with none composed");
        else if (outputs[0].first_pass & ~outputs[0].contended) begin
          int latency;
          latency = cycle - outputs[0].read_cycle;
          hits++;
          if (latency > worst)
            worst = latency;
          if (counts.exists(latency))
            counts[latency]++;
          else
            counts[latency] = 1;
          assert (latency <= LIMIT)
            else $error("hit of key %h left the FIFO in cycle %0d and was valid at irq_valid in cycle %0d, %0d cycles, over %0d",
                        outputs[0].key, outputs[0].read_cycle, cycle, latency, LIMIT);
        end else if (outputs[0].first_pass) begin
          left_out++;
          if (cycle - outputs[0].read_cycle > left_out_worst)
            left_out_worst = cycle - outputs[0].read_cycle;
        end
        shown = 1'b1;
      end

      // waits at the output
      if (queue_valid | (irq_valid & ~irq_ready)) begin
        foreach (reads[i])
          reads[i].contended = 1'b1;
        foreach (outputs[i])
          if (i > 0 || !shown)
            outputs[i].contended = 1'b1;
      end

      if (irq_valid & irq_ready) begin
        if (outputs.size() != 0)
          void'(outputs.pop_front());
        shown = 1'b0;
      end
    end
  end

  initial forever begin
    int typical;
    int most;
    @(iru_tb.run_end);
    most = 0;
    foreach (counts[latency])
      if (counts[latency] > most) begin
        most = counts[latency];
        typical = latency;
      end
    $display("hit latency from the FIFO read: %0d hits judged, %0d left out for a wait at the output (at most %0d cycles)",
             hits, left_out, left_out_worst);
    foreach (counts[latency])
      $display("  %0d cycles: %0d hits", latency, counts[latency]);
    if (hits == 0)
      $error("no hit was judged for its latency from the FIFO read");
    else begin
      $display("FIGURE hit_latency_fifo_cycles max %0d", worst);
      $display("FIGURE hit_latency_fifo_cycles typical %0d", typical);
      $display("FIGURE hit_latency_fifo_hits %0d", hits);
    end
  end

endmodule

bind iru iru_hit_latency #(.LIMIT(7)) u_hit_latency (
  .clk         (clk),
  .rst         (rst),
  .read        (head_valid & head_ready),
  .lookup      (u_lookup.c5_lookup),
  .malformed   (u_lookup.c5_malformed),
  .replayed    (u_lookup.c5_info[9]),
  .composed    (u_lookup.irq_new),
  .key         (u_lookup.c5_key),
  .queue_valid (u_lookup.queue_valid),
  .irq_valid   (irq_valid),
  .irq_ready   (irq_ready)
);
