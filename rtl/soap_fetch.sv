// Program line fetch, fetch buffer, bundle aligner and hardware loop stack.
module soap_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [11:0]  start_addr,
  input  logic         stop,
  input  logic         redirect,
  input  logic [11:0]  redirect_addr,
  input  logic         loop_set,
  input  logic         loop_level,
  input  logic [8:0]   loop_start_line,
  input  logic [11:0]  loop_end,
  input  logic [15:0]  loop_count,
  input  logic         loop_clear,
  output logic         pmem_read,
  output logic [8:0]   pmem_line,
  output logic         pmem_sequential,   // pmem_line is next_line
  output logic [8:0]   pmem_next_line,
  input  logic [127:0] pmem_rdata,
  output logic         id_valid,
  output logic [127:0] id_bundle,
  output logic [3:0]   id_parcels,
  output logic [11:0]  id_addr,
  output logic         id_overlong,
  input  logic         id_accept
);

  localparam int SLOTS = 8;
  localparam int MAX_AHEAD = 6;   // lines F1 may run ahead of the line ending the ID bundle

  // Boundary record of one start parcel: {ends, position, flag}. With ends set the bundle
  // ends in this line at the position and flag marks a loop end there. Otherwise the
  // chain continues in the next line at parcel position[0], and flag marks a last word
  // that straddles into the next line and ends the bundle at its parcel 0.
  typedef logic [4:0] bound_t;

  function automatic bound_t bound_end(input logic [2:0] position, input logic jump);
    return {1'b1, position, jump};
  endfunction

  function automatic bound_t bound_next(input logic carry, input logic last);
    return {1'b0, 2'b00, carry, last};
  endfunction

  // Word at parcel p of a line: whether the bundle stops in it, and the record if it does
  function automatic logic word_stops(input logic end_bit, input logic wide, input int p,
                                      input logic tag, input logic [2:0] tag_parcel);
    return end_bit | (tag & ((tag_parcel == 3'(p)) | (wide & (4'(tag_parcel) == 4'(p + 1)))));
  endfunction

  function automatic bound_t word_bound(input logic wide, input int p, input logic tag,
                                        input logic [2:0] tag_parcel);
    if (tag & ((tag_parcel == 3'(p)) | (wide & (4'(tag_parcel) == 4'(p + 1))))) begin
      return bound_end(tag_parcel, 1'b1);
    end else if (wide & (p == 7)) begin
      return bound_next(1'b1, 1'b1);
    end
    return bound_end(3'(p + 32'(wide)), 1'b0);
  endfunction

  // The chain from each parcel is resolved in two halves, so that it is about five steps
  // deep rather than eight. A start in the low half either stops there or leaves it at
  // parcel 4 or 5, and then takes the record of that parcel.
  function automatic logic [39:0] predecode(input logic [127:0] line, input logic tag,
                                            input logic [2:0] tag_parcel);
    bound_t chain [0:9];
    bound_t low [0:5];
    logic   low_stops [0:5];
    logic   low_at_five [0:5];
    logic   stops;
    logic   wide;

    chain[8] = bound_next(1'b0, 1'b0);
    chain[9] = bound_next(1'b1, 1'b0);
    for (int p = 7; p >= 4; p--) begin
      stops = word_stops(line[16*p+15], line[16*p+14], p, tag, tag_parcel);
      wide = line[16*p+14];
      if (stops) begin
        chain[p] = word_bound(line[16*p+14], p, tag, tag_parcel);
      end else if (wide) begin
        chain[p] = chain[p+2];
      end else begin
        chain[p] = chain[p+1];
      end
    end

    low[4] = '0;
    low[5] = '0;
    low_stops[4] = 1'b0;
    low_stops[5] = 1'b0;
    low_at_five[4] = 1'b0;
    low_at_five[5] = 1'b1;
    for (int p = 3; p >= 0; p--) begin
      stops = word_stops(line[16*p+15], line[16*p+14], p, tag, tag_parcel);
      wide = line[16*p+14];
      if (stops) begin
        low[p] = word_bound(line[16*p+14], p, tag, tag_parcel);
        low_stops[p] = 1'b1;
        low_at_five[p] = 1'b0;
      end else if (wide) begin
        low[p] = low[p+2];
        low_stops[p] = low_stops[p+2];
        low_at_five[p] = low_at_five[p+2];
      end else begin
        low[p] = low[p+1];
        low_stops[p] = low_stops[p+1];
        low_at_five[p] = low_at_five[p+1];
      end
      if (low_stops[p]) begin
        chain[p] = low[p];
      end else if (low_at_five[p]) begin
        chain[p] = chain[5];
      end else begin
        chain[p] = chain[4];
      end
    end

    for (int p = 0; p < 8; p++) begin
      predecode[5*p +: 5] = chain[p];
    end
  endfunction

  // STATE
  logic        fetching;
  logic [8:0]  next_line;
  logic [3:0]  issue_seq;     // sequence number of the next line F1 issues
  logic [3:0]  head_seq;      // line holding the start of the next bundle
  logic [3:0]  tail_seq;      // next buffer slot to write
  logic [2:0]  head_parcel;
  logic [3:0]  id_end_seq;    // line holding the last parcel of the ID bundle

  logic        f2_valid;
  logic [8:0]  f2_line;
  logic        f2_tag;
  logic [2:0]  f2_tag_parcel;
  logic        f3_valid;
  logic [8:0]  f3_line;
  logic        f3_tag;
  logic [2:0]  f3_tag_parcel;

  logic [1:0]  loop_active;
  logic [8:0]  loop_start [2];
  logic [11:0] loop_last [2];     // end parcel address
  logic [15:0] loop_left [2];     // loop-backs still to take
  logic [15:0] inner_reload;

  logic [127:0] slot_data [SLOTS];
  logic [39:0]  slot_bound [SLOTS];
  logic [8:0]   slot_line [SLOTS];

  logic restart;
  logic flush;

  assign restart = (start | redirect) & ~stop;
  assign flush = start | redirect | stop;

  // F1 LINE SELECT
  logic [3:0] ref_seq;
  logic [3:0] ahead;
  logic       issue;

  assign ref_seq = id_valid ? id_end_seq : head_seq;
  assign ahead = issue_seq - ref_seq;
  assign issue = restart | (~stop & fetching & (ahead <= 4'(MAX_AHEAD)));

  assign pmem_read = issue;
  assign pmem_line = start ? start_addr[11:3] : redirect ? redirect_addr[11:3] : next_line;
  assign pmem_sequential = ~start & ~redirect;
  assign pmem_next_line = next_line;

  // Loop state as seen by the line issued now. A restart or clear empties both levels, and
  // a LOOP that issued in the previous cycle is already in place.
  logic [1:0]  eff_active;
  logic [8:0]  eff_start [2];
  logic [11:0] eff_last [2];
  logic [15:0] eff_left [2];
  logic [15:0] set_left;

  assign set_left = (loop_count == 16'd0) ? 16'd0 : loop_count - 16'd1;

  always_comb begin
    for (int level = 0; level < 2; level++) begin
      if (loop_set & (loop_level == 1'(level))) begin
        eff_active[level] = ~flush;
        eff_start[level] = loop_start_line;
        eff_last[level] = loop_end;
        eff_left[level] = set_left;
      end else begin
        eff_active[level] = loop_active[level] & ~(flush | loop_clear);
        eff_start[level] = loop_start[level];
        eff_last[level] = loop_last[level];
        eff_left[level] = loop_left[level];
      end
    end
  end

  // Loop-back decision for the issued line, inner level first
  logic inner_hit;
  logic outer_hit;
  logic inner_more;
  logic outer_more;
  logic outer_here;
  logic inner_back;
  logic outer_back;
  logic line_tag;
  logic [2:0] line_tag_parcel;

  assign inner_hit = eff_active[1] & (eff_last[1][11:3] == next_line);
  assign outer_hit = eff_active[0] & (eff_last[0][11:3] == next_line);
  assign inner_more = eff_left[1] != 16'd0;
  assign outer_more = eff_left[0] != 16'd0;
  assign outer_here = outer_hit & (~inner_hit | (~inner_more & (eff_last[0][2:0] >= eff_last[1][2:0])));
  assign inner_back = inner_hit & inner_more;
  assign outer_back = outer_here & outer_more;
  assign line_tag = inner_back | outer_back;
  assign line_tag_parcel = inner_back ? eff_last[1][2:0] : eff_last[0][2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      next_line <= '0;
      issue_seq <= '0;
    end else begin
      if (stop) begin
        fetching <= 1'b0;
      end else if (start) begin
        fetching <= 1'b1;
      end

      if (flush) begin
        issue_seq <= {3'd0, restart};
      end else if (issue) begin
        issue_seq <= issue_seq + 4'd1;
      end

      if (issue) begin
        if (inner_back) begin
          next_line <= eff_start[1];
        end else if (outer_back) begin
          next_line <= eff_start[0];
        end else begin
          next_line <= pmem_line + 9'd1;
        end
      end
    end
  end

  // LOOP STACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active <= '0;
      loop_start[0] <= '0;
      loop_start[1] <= '0;
      loop_last[0] <= '0;
      loop_last[1] <= '0;
      loop_left[0] <= '0;
      loop_left[1] <= '0;
      inner_reload <= '0;
    end else begin
      loop_active <= eff_active;
      for (int level = 0; level < 2; level++) begin
        loop_start[level] <= eff_start[level];
        loop_last[level] <= eff_last[level];
        loop_left[level] <= eff_left[level];
      end
      if (loop_set & loop_level) begin
        inner_reload <= set_left;
      end

      if (issue) begin
        if (inner_back) begin
          loop_left[1] <= eff_left[1] - 16'd1;
        end else if (inner_hit) begin
          if (eff_active[0]) begin
            loop_left[1] <= (loop_set & loop_level) ? set_left : inner_reload;
          end else begin
            loop_active[1] <= 1'b0;
          end
        end

        if (outer_back) begin
          loop_left[0] <= eff_left[0] - 16'd1;
        end else if (outer_here) begin
          loop_active <= 2'b00;
        end
      end
    end
  end

  // F2 AND F3 LINE TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_line <= '0;
      f2_tag <= 1'b0;
      f2_tag_parcel <= '0;
      f3_valid <= 1'b0;
      f3_line <= '0;
      f3_tag <= 1'b0;
      f3_tag_parcel <= '0;
    end else begin
      f2_valid <= issue;
      f2_line <= pmem_line;
      f2_tag <= line_tag;
      f2_tag_parcel <= line_tag_parcel;
      f3_valid <= f2_valid & ~flush;
      f3_line <= f2_line;
      f3_tag <= f2_tag;
      f3_tag_parcel <= f2_tag_parcel;
    end
  end

  // FETCH BUFFER
  logic [39:0] arriving_bound;
  logic        arriving;

  assign arriving_bound = predecode(pmem_rdata, f3_tag, f3_tag_parcel);
  assign arriving = f3_valid & ~flush;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         write;
    logic         slot_clk;
    logic [127:0] data;
    logic [39:0]  bound;
    logic [8:0]   line;

    assign write = arriving & (tail_seq[2:0] == 3'(slot));

    soap_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        bound <= '0;
        line <= '0;
      end else begin
        data <= pmem_rdata;
        bound <= arriving_bound;
        line <= f3_line;
      end
    end

    assign slot_data[slot] = data;
    assign slot_bound[slot] = bound;
    assign slot_line[slot] = line;
  end

  // F3 ALIGN
  // The line holding the next bundle start and the line after it come from the buffer or,
  // when the buffer has not got them yet, from the line arriving in this cycle.
  logic [3:0]   buffered;
  logic [3:0]   next_seq;
  logic         first_here;
  logic         second_here;
  logic [127:0] first_data;
  logic [127:0] second_data;
  logic [39:0]  first_bound;
  logic [39:0]  second_bound;
  logic [8:0]   first_line;

  assign buffered = tail_seq - head_seq;
  assign next_seq = head_seq + 4'd1;
  assign first_here = (buffered != 4'd0) | f3_valid;
  assign second_here = (buffered > 4'd1) | (f3_valid & (buffered == 4'd1));
  assign first_data = (buffered == 4'd0) ? pmem_rdata : slot_data[head_seq[2:0]];
  assign first_bound = (buffered == 4'd0) ? arriving_bound : slot_bound[head_seq[2:0]];
  assign first_line = (buffered == 4'd0) ? f3_line : slot_line[head_seq[2:0]];
  assign second_data = (buffered <= 4'd1) ? pmem_rdata : slot_data[next_seq[2:0]];
  assign second_bound = (buffered <= 4'd1) ? arriving_bound : slot_bound[next_seq[2:0]];

  // Bundle end and next start from the predecoded records
  bound_t     first_rec;
  bound_t     second_rec;
  logic       need_second;
  logic       cut;
  logic [3:0] length;
  logic [1:0] advance;
  logic [2:0] new_parcel;
  logic       ends_second;

  assign first_rec = first_bound[5*head_parcel +: 5];
  assign second_rec = second_bound[5*(first_rec[0] ? 0 : 32'(first_rec[1])) +: 5];

  always_comb begin
    need_second = 1'b0;
    cut = 1'b0;
    ends_second = 1'b0;
    length = 4'd8;
    advance = 2'd1;
    new_parcel = head_parcel;
    if (first_rec[4]) begin
      length = 4'(first_rec[3:1] - head_parcel) + 4'd1;
      if (first_rec[0] | (first_rec[3:1] == 3'd7)) begin
        new_parcel = 3'd0;
      end else begin
        advance = 2'd0;
        new_parcel = first_rec[3:1] + 3'd1;
      end
    end else if (head_parcel == 3'd0) begin
      // no word ends the bundle within the line
      cut = 1'b1;
      new_parcel = 3'd0;
    end else if (first_rec[0]) begin
      // last word straddles the line end
      need_second = 1'b1;
      ends_second = 1'b1;
      length = 4'd9 - 4'(head_parcel);
      if (second_rec[4] & second_rec[0] & (second_rec[3:1] == 3'd0)) begin
        advance = 2'd2;
        new_parcel = 3'd0;
      end else begin
        new_parcel = 3'd1;
      end
    end else begin
      need_second = 1'b1;
      ends_second = 1'b1;
      if (second_rec[4] & (second_rec[3:1] < head_parcel)) begin
        length = 4'd9 - 4'(head_parcel) + 4'(second_rec[3:1]);
        if (second_rec[0]) begin
          advance = 2'd2;
          new_parcel = 3'd0;
        end else begin
          new_parcel = second_rec[3:1] + 3'd1;
        end
      end else begin
        cut = 1'b1;
      end
    end
  end

  // Parcels of the bundle, those past its end cleared. The keep mask compares the late end
  // position with values that depend on the start parcel alone, rather than going through
  // the length.
  logic [255:0] window;
  logic [127:0] rotated;
  logic [127:0] bundle;
  logic [7:0]   keep;
  logic         can_align;
  logic         load_id;

  assign window = {second_data, first_data};
  assign rotated = window[16*head_parcel +: 128];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [3:0] position;
      logic       in_first;
      position = 4'(head_parcel) + 4'(p);
      in_first = ~position[3];
      if (first_rec[4]) begin
        keep[p] = in_first & (first_rec[3:1] >= position[2:0]);
      end else if (cut) begin
        keep[p] = 1'b1;
      end else if (first_rec[0]) begin
        keep[p] = in_first | (position[2:0] == 3'd0);
      end else begin
        keep[p] = in_first | (second_rec[3:1] >= position[2:0]);
      end
      bundle[16*p +: 16] = keep[p] ? rotated[16*p +: 16] : 16'd0;
    end
  end

  assign can_align = first_here & (~need_second | second_here);
  assign load_id = can_align & (~id_valid | id_accept) & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_seq <= '0;
      tail_seq <= '0;
      head_parcel <= '0;
      id_end_seq <= '0;
      id_valid <= 1'b0;
      id_bundle <= '0;
      id_parcels <= '0;
      id_addr <= '0;
      id_overlong <= 1'b0;
    end else begin
      if (flush) begin
        tail_seq <= '0;
      end else if (arriving) begin
        tail_seq <= tail_seq + 4'd1;
      end

      if (flush) begin
        head_seq <= '0;
        head_parcel <= start ? start_addr[2:0] : redirect_addr[2:0];
      end else if (load_id) begin
        head_seq <= head_seq + 4'(advance);
        head_parcel <= new_parcel;
      end

      if (flush) begin
        id_valid <= 1'b0;
      end else if (load_id) begin
        id_valid <= 1'b1;
      end else if (id_accept) begin
        id_valid <= 1'b0;
      end

      if (load_id) begin
        id_bundle <= bundle;
        id_parcels <= length;
        id_addr <= {first_line, head_parcel};
        id_overlong <= cut;
        id_end_seq <= ends_second ? next_seq : head_seq;
      end
    end
  end

endmodule
