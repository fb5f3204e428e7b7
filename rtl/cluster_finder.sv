// Cluster finder, judges 3 x 3 peaks of each pad row and forms their charge and offsets.
module cluster_finder (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,          // also disables the assertions
  /* verilator lint_on SYNCASYNCNET */

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [2:0]  ev_kind,
  input  logic [5:0]  ev_pad,
  input  logic [8:0]  ev_time,
  input  logic [9:0]  ev_adc,
  input  logic [5:0]  ev_row,
  input  logic [4:0]  ev_frame,

  input  logic [13:0] threshold,

  output logic        cl_valid,
  input  logic        cl_ready,
  output logic [1:0]  cl_kind,
  output logic        cl_frame_end,
  output logic [4:0]  cl_frame,
  output logic [13:0] cl_charge,
  output logic        cl_sat,
  output logic [5:0]  cl_row,
  output logic [5:0]  cl_pad,
  output logic [8:0]  cl_time,
  output logic [10:0] cl_pad_pos,
  output logic [13:0] cl_time_pos,

  output logic        finder_idle
);

  localparam logic [2:0] EV_SAMPLE      = 3'd0;
  localparam logic [2:0] EV_ROW_START   = 3'd1;
  localparam logic [2:0] EV_FRAME_START = 3'd2;
  localparam logic [2:0] EV_FRAME_END   = 3'd3;
  localparam logic [2:0] EV_ABORT       = 3'd4;

  localparam logic [1:0] CL_CLUSTER     = 2'd0;
  localparam logic [1:0] CL_ROW_END     = 2'd1;
  localparam logic [1:0] CL_ABORT       = 2'd2;
  localparam logic [1:0] CL_FRAME_START = 2'd3;

  localparam int         DEPTH          = 8;
  localparam logic [9:0] ADC_MAX        = 10'd1023;

  // EVENT INPUT

  // Two-entry skid buffer, so ev_ready comes from a flop. The pad field carries
  // the row of a row start and the frame number of a frame start.
  logic       head_valid;
  logic [2:0] head_kind;
  logic [5:0] head_pad;
  logic [8:0] head_time;
  logic [8:0] head_bin;           // copy of head_time for the map lookups
  logic [9:0] head_adc;
  logic       spare_valid;
  logic [2:0] spare_kind;
  logic [5:0] spare_pad;
  logic [8:0] spare_time;
  logic [9:0] spare_adc;
  logic [5:0] ev_pad_field;
  logic       push;
  logic       pop;

  assign ev_ready = !spare_valid;
  assign push     = ev_valid && ev_ready;

  always_comb begin
    case (ev_kind)
      EV_ROW_START:   ev_pad_field = ev_row;
      EV_FRAME_START: ev_pad_field = {1'b0, ev_frame};
      default:        ev_pad_field = ev_pad;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      head_valid  <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (head_valid) begin
      spare_valid <= spare_valid || push;
    end else begin
      head_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_kind <= spare_kind;
      head_pad  <= spare_pad;
      head_time <= spare_time;
      head_bin  <= spare_time;
      head_adc  <= spare_adc;
    end else if (push && (pop || !head_valid)) begin
      head_kind <= ev_kind;
      head_pad  <= ev_pad_field;
      head_time <= ev_time;
      head_bin  <= ev_time;
      head_adc  <= ev_adc;
    end
    if (push && head_valid && !pop) begin
      spare_kind <= ev_kind;
      spare_pad  <= ev_pad_field;
      spare_time <= ev_time;
      spare_adc  <= ev_adc;
    end
  end

  // PASS AND READER STATE

  // The main pass belongs to the pad now streaming (P). The reader runs either
  // that pass, when pad P-1 sent samples, or a flush beside a write-only pass.
  logic         pass_active;
  logic [5:0]   pass_pad;
  logic         pass_reading;     // pad P-1 sent samples
  logic         pass_empty;       // no sample of P written yet
  logic [8:0]   next_first;       // first bin that the next reader pass visits
  logic         next_first_near;  // that bin is a sample of P
  logic [9:0]   next_above;       // one above the last sample of P

  logic [511:0] map_fill;         // occupancy of pad P
  logic [511:0] map_near;         // pad whose peaks the reader judges
  logic [511:0] map_far;          // pad before it

  logic         reader_busy;
  logic         reader_flush;
  logic         reader_started;
  logic [5:0]   reader_pad;
  logic [5:0]   reader_row;

  logic         marker_pending;   // row end waiting for its flush
  logic         marker_frame_end;
  logic         row_open;
  logic [5:0]   row_number;

  logic [3:0]   credit_used;      // without the credit taken last cycle
  logic         credit_taken;
  logic         credit_ok;

  // NEXT VISIT OF THE READER

  // The next visit is held in flops, so that no issue decision waits for the
  // search. The search looks one visit ahead, above the held bin. A reader
  // start takes the first two bins of its pass from next_first and
  // next_second, which the writes of the pad keep up to date.
  logic         next_found;
  logic [8:0]   next_bin;
  logic         next_near;
  logic         next_second_found;
  logic [8:0]   next_second;
  logic         next_second_near;

  logic [511:0] near_band;
  logic [511:0] running_bins;
  logic [15:0]  group_above;
  logic [15:0]  group_equal;
  logic [31:0]  lane_above;
  logic [511:0] search_bits;
  logic         after_found;
  logic [8:0]   after_bin;
  logic         after_near;

  assign near_band    = map_near | (map_near << 1) | (map_near >> 1);
  assign running_bins = (map_near | map_far) & near_band;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_above[group] = 4'(group) > next_bin[8:5];
      group_equal[group] = 4'(group) == next_bin[8:5];
    end
    for (int lane = 0; lane < 32; lane++) begin
      lane_above[lane] = 5'(lane) > next_bin[4:0];
    end
    for (int group = 0; group < 16; group++) begin
      for (int lane = 0; lane < 32; lane++) begin
        search_bits[32*group+lane] = running_bins[32*group+lane] && (group_above[group] || (group_equal[group] && lane_above[lane]));
      end
    end
  end

  first_set u_next_visit (
    .bits  (search_bits),
    .tags  (map_near),
    .found (after_found),
    .index (after_bin),
    .tag   (after_near)
  );

  // HEAD LOOKUPS

  logic       head_sample;
  logic       same_pad;
  logic       new_pad;
  logic       head_row_end;
  logic       head_frame_start;
  logic       head_abort;
  logic       head_pending;
  logic       head_at_bottom;
  logic       head_at_top;
  logic       fill_below;
  logic       near_below;
  logic       fill_above;
  logic       near_above;
  logic       past_last;
  logic       next_hit;
  logic       first_hit;
  logic       hazard_next;
  logic       hazard_first;
  logic       reader_done;

  assign head_sample      = head_valid && head_kind == EV_SAMPLE;
  assign same_pad         = head_sample && pass_active && head_pad == pass_pad;
  assign new_pad          = head_sample && !same_pad;
  assign head_row_end     = head_valid && (head_kind == EV_ROW_START || head_kind == EV_FRAME_END);
  assign head_frame_start = head_valid && head_kind == EV_FRAME_START;
  assign head_abort       = head_valid && head_kind == EV_ABORT;

  // The lookups take the copy, so that the compares below see a light load
  assign head_at_bottom = head_bin == 9'd0;
  assign fill_below     = !head_at_bottom && map_fill[head_bin-9'd1];
  assign near_below     = !head_at_bottom && map_near[head_bin-9'd1];
  assign head_at_top    = head_bin == 9'd511;
  assign fill_above     = !head_at_top && map_fill[head_bin+9'd1];
  assign near_above     = !head_at_top && map_near[head_bin+9'd1];
  assign head_pending   = next_found && head_time >= next_bin && running_bins[head_bin];

  // The next reader pass visits no bin above the last sample of P plus one
  assign past_last = 10'(head_time) > next_above;

  assign next_hit  = next_found && next_bin == head_time;
  assign first_hit = next_first == head_time;

  // A read must not be issued while a write of the same bin is still in the
  // two stages ahead of the port, or it would return the old word.
  logic       s0_write;
  logic [8:0] s0_write_bin;
  logic       s1_write;
  logic [8:0] s1_write_bin;

  assign hazard_next  = (s0_write && s0_write_bin == next_bin) || (s1_write && s1_write_bin == next_bin);
  assign hazard_first = (s0_write && s0_write_bin == next_first) || (s1_write && s1_write_bin == next_first);

  assign reader_done = reader_busy && !next_found && (reader_flush || (head_valid && !same_pad));
  // Last cycle's visit is counted here and in the counter only a cycle later,
  // which keeps the counter's adder out of the issue decision.
  assign credit_ok   = credit_taken ? credit_used < 4'(DEPTH - 1) : credit_used < 4'(DEPTH);

  // ISSUE

  logic       visit;
  logic       visit_marker;
  logic [1:0] visit_kind;
  logic       visit_frame_end;
  logic [8:0] visit_bin;
  logic       visit_read;
  logic       visit_near;
  logic       visit_sample;
  logic       write;
  logic       write_old;
  logic       fresh_pass;
  logic       pad_change;
  logic       change_reads;
  logic       reader_start;
  logic       reader_start_flush;
  logic       reader_stop;
  logic       row_close;
  logic       marker_arm;
  logic       marker_clear;
  logic       abort_now;

  always_comb begin
    pop                = 1'b0;
    visit              = 1'b0;
    visit_marker       = 1'b0;
    visit_kind         = CL_CLUSTER;
    visit_frame_end    = 1'b0;
    visit_bin          = next_bin;
    visit_read         = 1'b0;
    visit_near         = 1'b0;
    visit_sample       = 1'b0;
    write              = 1'b0;
    write_old          = 1'b0;
    fresh_pass         = 1'b0;
    pad_change         = 1'b0;
    change_reads       = 1'b0;
    reader_start       = 1'b0;
    reader_start_flush = 1'b0;
    reader_stop        = 1'b0;
    row_close          = 1'b0;
    marker_arm         = 1'b0;
    marker_clear       = 1'b0;
    abort_now          = 1'b0;

    if (head_abort && !marker_pending) begin
      // Abort drops the open row at once, but waits behind a closed row's flush
      if (credit_ok) begin
        pop          = 1'b1;
        visit        = 1'b1;
        visit_marker = 1'b1;
        visit_kind   = CL_ABORT;
        abort_now    = 1'b1;
      end

    end else if (reader_busy && !reader_done && reader_flush) begin
      // Flush beside a write-only pass
      if (credit_ok && !hazard_next) begin
        visit      = 1'b1;
        visit_read = 1'b1;
        visit_near = next_near;
      end
      // A write waits only while the flush still has its bin to read
      if (same_pad || (new_pad && !pass_active)) begin
        if (!head_pending || (visit && next_hit)) begin
          write      = 1'b1;
          pop        = 1'b1;
          fresh_pass = new_pad;
        end
      end

    end else if (reader_busy && !reader_done) begin
      // Reading pass of P
      if (same_pad && !(next_found && next_bin < head_time)) begin
        if (credit_ok && !(next_hit && hazard_next)) begin
          visit        = 1'b1;
          visit_bin    = head_time;
          visit_read   = next_hit;
          visit_near   = next_hit && next_near;
          visit_sample = 1'b1;
          write        = 1'b1;
          write_old    = next_hit && next_near;
          pop          = 1'b1;
        end
      end else if (head_valid) begin
        if (credit_ok && !hazard_next) begin
          visit      = 1'b1;
          visit_read = 1'b1;
          visit_near = next_near;
        end
      end

    end else begin
      reader_stop = reader_busy;

      if (marker_pending) begin
        // Row end behind the last flush, the next row may keep writing
        if (credit_ok) begin
          visit           = 1'b1;
          visit_marker    = 1'b1;
          visit_kind      = CL_ROW_END;
          visit_frame_end = marker_frame_end;
          marker_clear    = 1'b1;
        end
        if (same_pad || (new_pad && !pass_active)) begin
          write      = 1'b1;
          pop        = 1'b1;
          fresh_pass = new_pad;
        end

      end else if (new_pad && pass_active) begin
        // Pad change, start the pass of P+1 or the flush of P
        reader_start       = 1'b1;
        pad_change         = 1'b1;
        change_reads       = head_pad == pass_pad + 6'd1;
        reader_start_flush = !change_reads;
        visit_bin          = next_first;
        if (change_reads && next_first >= head_time) begin
          if (credit_ok && !(first_hit && hazard_first)) begin
            visit        = 1'b1;
            visit_bin    = head_time;
            visit_read   = first_hit;
            visit_near   = first_hit && next_first_near;
            visit_sample = 1'b1;
            write        = 1'b1;
            write_old    = first_hit && next_first_near;
            pop          = 1'b1;
          end
        end else begin
          if (credit_ok && !hazard_first) begin
            visit      = 1'b1;
            visit_read = 1'b1;
            visit_near = next_first_near;
          end
          // The flush loads its maps at this edge, so its bin range stands in for them
          if (!change_reads && (head_time < next_first || past_last || (visit && first_hit))) begin
            write = 1'b1;
            pop   = 1'b1;
          end
        end

      end else if (head_row_end) begin
        if (pass_active) begin
          // Flush the last pad, the row end follows it
          reader_start       = 1'b1;
          reader_start_flush = 1'b1;
          row_close          = 1'b1;
          marker_arm         = 1'b1;
          pop                = 1'b1;
          visit_bin          = next_first;
          if (credit_ok && !hazard_first) begin
            visit      = 1'b1;
            visit_read = 1'b1;
            visit_near = next_first_near;
          end
        end else if (!row_open) begin
          row_close = 1'b1;
          pop       = 1'b1;
        end else if (credit_ok) begin
          visit           = 1'b1;
          visit_marker    = 1'b1;
          visit_kind      = CL_ROW_END;
          visit_frame_end = head_kind == EV_FRAME_END;
          row_close       = 1'b1;
          pop             = 1'b1;
        end

      end else if (head_frame_start) begin
        if (credit_ok) begin
          visit        = 1'b1;
          visit_marker = 1'b1;
          visit_kind   = CL_FRAME_START;
          pop          = 1'b1;
        end

      end else if (head_sample) begin
        // Write-only pass with no flush beside it
        write      = 1'b1;
        pop        = 1'b1;
        fresh_pass = new_pad;
      end
    end
  end

  // STATE UPDATE

  logic first_of_pass;
  logic prev_below;
  logic prev_above;
  logic second_sample;
  logic second_below;

  // Occupancy of pad P-1 around the new sample, for the next reader pass
  always_comb begin
    first_of_pass = fresh_pass || pad_change || pass_empty;
    if (fresh_pass) begin
      prev_below = 1'b0;
      prev_above = 1'b0;
    end else if (pad_change) begin
      prev_below = change_reads && fill_below;
      prev_above = change_reads && fill_above;
    end else begin
      prev_below = pass_reading && near_below;
      prev_above = pass_reading && near_above;
    end
  end

  // The second sample of P, or the bin below it where only pad P-1 has a sample
  assign second_sample = write && !first_of_pass && !next_second_found;
  assign second_below  = prev_below && 10'(head_time) != next_above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active      <= 1'b0;
      pass_pad         <= '0;
      pass_reading     <= 1'b0;
      pass_empty       <= 1'b0;
      reader_busy      <= 1'b0;
      reader_flush     <= 1'b0;
      reader_pad       <= '0;
      reader_row       <= '0;
      marker_pending   <= 1'b0;
      marker_frame_end <= 1'b0;
      row_open         <= 1'b0;
      row_number       <= '0;
    end else if (abort_now) begin
      pass_active    <= 1'b0;
      pass_reading   <= 1'b0;
      reader_busy    <= 1'b0;
      marker_pending <= 1'b0;
      row_open       <= 1'b0;
    end else begin
      if (reader_start) begin
        reader_busy  <= 1'b1;
        reader_flush <= reader_start_flush;
        reader_pad   <= pass_pad;
        reader_row   <= row_number;
      end else if (reader_stop) begin
        reader_busy <= 1'b0;
      end

      if (marker_arm) begin
        marker_pending   <= 1'b1;
        marker_frame_end <= head_kind == EV_FRAME_END;
      end else if (marker_clear) begin
        marker_pending <= 1'b0;
      end

      if (row_close) begin
        row_open     <= head_kind == EV_ROW_START;
        row_number   <= head_pad;
        pass_active  <= 1'b0;
        pass_reading <= 1'b0;
      end

      if (pad_change) begin
        pass_pad     <= head_pad;
        pass_reading <= change_reads;
        pass_empty   <= !write;
      end else if (write) begin
        pass_empty <= 1'b0;
      end

      if (write && fresh_pass) begin
        pass_active  <= 1'b1;
        pass_pad     <= head_pad;
        pass_reading <= 1'b0;
      end
    end
  end

  // Reader progress and the bounds of the next reader pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_started    <= 1'b0;
      next_found        <= 1'b0;
      next_bin          <= '0;
      next_near         <= 1'b0;
      next_first        <= '0;
      next_first_near   <= 1'b0;
      next_second_found <= 1'b0;
      next_second       <= '0;
      next_second_near  <= 1'b0;
      next_above        <= '0;
    end else begin
      if (reader_start) begin
        reader_started <= visit;
      end else if (visit && !visit_marker) begin
        reader_started <= 1'b1;
      end

      // A read visit always takes the held bin, or next_first at a reader start
      if (visit && visit_read && reader_start) begin
        next_found <= next_second_found;
        next_bin   <= next_second;
        next_near  <= next_second_near;
      end else if (visit && visit_read) begin
        next_found <= after_found;
        next_bin   <= after_bin;
        next_near  <= after_near;
      end else if (reader_start) begin
        next_found <= 1'b1;
        next_bin   <= next_first;
        next_near  <= next_first_near;
      end

      if (write && first_of_pass) begin
        next_first        <= prev_below ? head_time - 9'd1 : head_time;
        next_first_near   <= !prev_below;
        next_second_found <= prev_below || prev_above;
        next_second       <= prev_below ? head_time : head_time + 9'd1;
        next_second_near  <= prev_below;
      end else if (second_sample) begin
        next_second_found <= 1'b1;
        next_second       <= second_below ? head_time - 9'd1 : head_time;
        next_second_near  <= !second_below;
      end else if (write && head_time == next_second) begin
        next_second_near <= 1'b1;
      end
      if (write) begin
        next_above <= 10'(head_time) + 10'd1;
      end
    end
  end

  // Maps are cleared when a pad takes them, so they need no reset
  always_ff @(posedge clk) begin
    if (reader_start) begin
      map_near <= map_fill;
      map_far  <= pass_reading ? map_near : '0;
    end
    if (reader_start || fresh_pass) begin
      map_fill <= write ? 512'(1) << head_bin : '0;
    end else if (write) begin
      map_fill[head_bin] <= 1'b1;
    end
  end

  // LINE BUFFER

  logic        s0_visit;
  logic        s0_marker;
  logic [1:0]  s0_kind;
  logic        s0_frame_end;
  logic        s0_read;
  logic        s0_near;
  logic        s0_sample;
  logic        s0_first;
  logic [8:0]  s0_bin;
  logic [5:0]  s0_pad;           // frame number on a frame start
  logic [5:0]  s0_row;
  logic [9:0]  s0_value;
  logic        s0_write_old;

  logic        s1_visit;
  logic        s1_marker;
  logic [1:0]  s1_kind;
  logic        s1_frame_end;
  logic        s1_read;
  logic        s1_near;
  logic        s1_sample;
  logic        s1_first;
  logic [8:0]  s1_bin;
  logic [5:0]  s1_pad;
  logic [5:0]  s1_row;
  logic [9:0]  s1_value;
  logic        s1_write_old;

  logic        s2_visit;
  logic        s2_adjacent;      // follows the previous column at the next bin
  logic        s2_marker;
  logic [1:0]  s2_kind;
  logic        s2_frame_end;
  logic        s2_read;
  logic        s2_near;
  logic        s2_sample;
  logic [8:0]  s2_bin;
  logic [5:0]  s2_pad;
  logic [5:0]  s2_row;
  logic [9:0]  s2_value;
  logic        s2_write;
  logic [8:0]  s2_write_bin;
  logic        s2_write_old;

  // Port A only writes, and bits [31:20] are never written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lb_a_read_data;
  logic [31:0] lb_b_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] lb_a_write_data;
  logic [19:0] lb_word;          // port B read data, captured at the pins
  logic [8:0]  previous_bin;
  logic [8:0]  centre_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_visit <= 1'b0;
      s0_read  <= 1'b0;
      s0_write <= 1'b0;
      s1_visit <= 1'b0;
      s1_read  <= 1'b0;
      s1_write <= 1'b0;
      s2_visit <= 1'b0;
      s2_read  <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s0_visit <= visit;
      s0_read  <= visit && visit_read;
      s0_write <= write;
      s1_visit <= s0_visit;
      s1_read  <= s0_read;
      s1_write <= s0_write;
      s2_visit <= s1_visit;
      s2_read  <= s1_read;
      s2_write <= s1_write;
    end
  end

  always_ff @(posedge clk) begin
    s0_marker    <= visit_marker;
    s0_kind      <= visit_kind;
    s0_frame_end <= visit_frame_end;
    s0_near      <= visit_near;
    s0_sample    <= visit_sample;
    s0_first     <= reader_start || !reader_started;
    s0_bin       <= visit_bin;
    s0_row       <= reader_start ? row_number : reader_row;
    s0_value     <= head_adc;
    s0_write_bin <= head_time;
    s0_write_old <= write_old;
    if (visit_kind == CL_FRAME_START) begin
      s0_pad <= head_pad;
    end else if (reader_start) begin
      s0_pad <= pass_pad;
    end else begin
      s0_pad <= reader_pad;
    end

    s1_marker    <= s0_marker;
    s1_kind      <= s0_kind;
    s1_frame_end <= s0_frame_end;
    s1_near      <= s0_near;
    s1_sample    <= s0_sample;
    s1_first     <= s0_first;
    s1_bin       <= s0_bin;
    s1_pad       <= s0_pad;
    s1_row       <= s0_row;
    s1_value     <= s0_value;
    s1_write_bin <= s0_write_bin;
    s1_write_old <= s0_write_old;

    s2_adjacent  <= !s1_marker && !s1_first && s1_bin == previous_bin + 9'd1;
    s2_marker    <= s1_marker;
    s2_kind      <= s1_kind;
    s2_frame_end <= s1_frame_end;
    s2_near      <= s1_near;
    s2_sample    <= s1_sample;
    s2_bin       <= s1_bin;
    s2_pad       <= s1_pad;
    s2_row       <= s1_row;
    s2_value     <= s1_value;
    s2_write_bin <= s1_write_bin;
    s2_write_old <= s1_write_old;

    lb_word <= lb_b_read_data[19:0];
  end

  // Adjacency is found one stage early, against the column now in S2 or the window centre
  assign previous_bin = (s2_visit && !s2_marker) ? s2_bin : centre_bin;

  // Bits [19:10] keep the value of pad P-1 at this bin
  assign lb_a_write_data = {12'd0, s2_write_old ? lb_word[9:0] : 10'd0, s2_value};

  ram_2p_512x32 u_line_buffer (
    .clk          (clk),
    .a_enable     (s2_write),
    .a_write      (1'b1),
    .a_addr       (s2_write_bin),
    .a_write_data (lb_a_write_data),
    .a_read_data  (lb_a_read_data),
    .b_enable     (s0_read),
    .b_addr       (s0_bin),
    .b_read_data  (lb_b_read_data)
  );

  line_buffer_ports : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(s2_write && s0_read && s2_write_bin == s0_bin));

  // WINDOW AND PEAK RULE

  // Column of a visit, pads P-2, P-1 and P at one bin
  logic [9:0] column_left;
  logic [9:0] column_mid;
  logic [9:0] column_right;

  assign column_left  = !s2_read ? 10'd0 : s2_near ? lb_word[19:10] : lb_word[9:0];
  assign column_mid   = (s2_read && s2_near) ? lb_word[9:0] : 10'd0;
  assign column_right = s2_sample ? s2_value : 10'd0;

  // Window columns at bins t-1 (early) and t (centre), t+1 arrives now
  logic [9:0] early_left;
  logic [9:0] early_mid;
  logic [9:0] early_right;
  logic [9:0] centre_left;
  logic [9:0] centre_mid;
  logic [9:0] centre_right;
  logic [5:0] centre_pad;
  logic [5:0] centre_row;
  logic       centre_candidate;

  logic       held_valid;
  logic [1:0] held_kind;
  logic       held_frame_end;
  logic [5:0] held_pad;

  logic       adjacent;
  logic       judge;
  logic [9:0] late_left;
  logic [9:0] late_mid;
  logic [9:0] late_right;
  logic       peak;
  logic       saturated;
  logic [13:0] charge;
  logic [11:0] left_sum;
  logic [11:0] right_sum;
  logic [11:0] early_sum;
  logic [11:0] late_sum;
  logic [12:0] pad_moment;
  logic [12:0] time_moment;

  assign adjacent   = s2_visit && s2_adjacent;
  assign judge      = s2_visit && centre_candidate;
  assign late_left  = adjacent ? column_left : 10'd0;
  assign late_mid   = adjacent ? column_mid : 10'd0;
  assign late_right = adjacent ? column_right : 10'd0;

  // Strict against earlier neighbours in the stream, at least equal to later ones
  assign peak = judge
             && centre_mid > early_left
             && centre_mid > centre_left
             && centre_mid > late_left
             && centre_mid > early_mid
             && centre_mid >= late_mid
             && centre_mid >= early_right
             && centre_mid >= centre_right
             && centre_mid >= late_right;

  assign saturated = early_left == ADC_MAX || early_mid == ADC_MAX || early_right == ADC_MAX
                  || centre_left == ADC_MAX || centre_mid == ADC_MAX || centre_right == ADC_MAX
                  || late_left == ADC_MAX || late_mid == ADC_MAX || late_right == ADC_MAX;

  assign left_sum    = 12'(early_left) + 12'(centre_left) + 12'(late_left);
  assign right_sum   = 12'(early_right) + 12'(centre_right) + 12'(late_right);
  assign early_sum   = 12'(early_left) + 12'(early_mid) + 12'(early_right);
  assign late_sum    = 12'(late_left) + 12'(late_mid) + 12'(late_right);
  assign charge      = 14'(left_sum) + 14'(right_sum) + 14'(centre_mid) + 14'(early_mid) + 14'(late_mid);
  assign pad_moment  = 13'(right_sum) - 13'(left_sum);
  assign time_moment = 13'(late_sum) - 13'(early_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_candidate <= 1'b0;
      held_valid       <= 1'b0;
    end else begin
      if (s2_visit) begin
        centre_candidate <= !s2_marker && s2_near;
      end
      if (s2_visit && s2_marker) begin
        held_valid <= 1'b1;
      end else if (!peak) begin
        held_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_visit && !s2_marker) begin
      early_left   <= adjacent ? centre_left : 10'd0;
      early_mid    <= adjacent ? centre_mid : 10'd0;
      early_right  <= adjacent ? centre_right : 10'd0;
      centre_left  <= column_left;
      centre_mid   <= column_mid;
      centre_right <= column_right;
      centre_bin   <= s2_bin;
      centre_pad   <= s2_pad;
      centre_row   <= s2_row;
    end
    if (s2_visit && s2_marker) begin
      held_kind      <= s2_kind;
      held_frame_end <= s2_frame_end;
      held_pad       <= s2_pad;
    end
  end

  // A marker clears the candidate it follows, so a judged peak and a held
  // marker never leave in the same cycle.
  peak_or_marker : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(peak && held_valid));

  // CHARGE PIPELINE

  logic        pk_valid;
  logic        pk_marker;
  logic [1:0]  pk_kind;
  logic        pk_frame_end;
  logic [13:0] pk_charge;
  logic [12:0] pk_pad_moment;
  logic [12:0] pk_time_moment;
  logic        pk_sat;
  logic [5:0]  pk_pad;
  logic [8:0]  pk_bin;
  logic [5:0]  pk_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= peak || held_valid;
    end
  end

  always_ff @(posedge clk) begin
    pk_marker      <= !peak;
    pk_kind        <= peak ? CL_CLUSTER : held_kind;
    pk_frame_end   <= !peak && held_frame_end;
    pk_charge      <= charge;
    pk_pad_moment  <= pad_moment;
    pk_time_moment <= time_moment;
    pk_sat         <= saturated;
    pk_pad         <= peak ? centre_pad : held_pad;
    pk_bin         <= centre_bin;
    pk_row         <= centre_row;
  end

  // Threshold, magnitudes and the first divider step (quotient bit 5)
  logic        keep;
  logic [11:0] pad_magnitude;
  logic [11:0] time_magnitude;
  logic        pad_bit5;
  logic        time_bit5;

  assign keep           = pk_marker || pk_charge >= threshold;
  assign pad_magnitude  = pk_pad_moment[12] ? 12'(-pk_pad_moment) : pk_pad_moment[11:0];
  assign time_magnitude = pk_time_moment[12] ? 12'(-pk_time_moment) : pk_time_moment[11:0];
  assign pad_bit5       = 14'(pad_magnitude) >= pk_charge;
  assign time_bit5      = 14'(time_magnitude) >= pk_charge;

  // Divider stages 1 to 6, two restoring dividers sharing the divisor
  logic        div_valid      [1:6];
  logic        div_marker     [1:6];
  logic [1:0]  div_kind       [1:6];
  logic        div_frame_end  [1:6];
  logic [13:0] div_charge     [1:6];
  logic        div_sat        [1:6];
  logic [5:0]  div_pad        [1:6];
  logic [8:0]  div_bin        [1:6];
  logic [5:0]  div_row        [1:6];
  logic        div_pad_neg    [1:6];
  logic        div_time_neg   [1:6];
  logic [13:0] div_pad_rest   [1:6];
  logic [13:0] div_time_rest  [1:6];
  logic [5:0]  div_pad_quot   [1:6];
  logic [5:0]  div_time_quot  [1:6];

  logic [14:0] pad_trial      [1:5];
  logic [14:0] time_trial     [1:5];
  logic        pad_fits       [1:5];
  logic        time_fits      [1:5];

  always_comb begin
    for (int stage = 1; stage <= 5; stage++) begin
      pad_trial[stage]  = {div_pad_rest[stage], 1'b0};
      time_trial[stage] = {div_time_rest[stage], 1'b0};
      pad_fits[stage]   = pad_trial[stage] >= 15'(div_charge[stage]);
      time_fits[stage]  = time_trial[stage] >= 15'(div_charge[stage]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++) begin
        div_valid[stage] <= 1'b0;
      end
    end else begin
      div_valid[1] <= pk_valid && keep;
      for (int stage = 2; stage <= 6; stage++) begin
        div_valid[stage] <= div_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    div_marker[1]    <= pk_marker;
    div_kind[1]      <= pk_kind;
    div_frame_end[1] <= pk_frame_end;
    div_charge[1]    <= pk_charge;
    div_sat[1]       <= pk_sat;
    div_pad[1]       <= pk_pad;
    div_bin[1]       <= pk_bin;
    div_row[1]       <= pk_row;
    div_pad_neg[1]   <= pk_pad_moment[12];
    div_time_neg[1]  <= pk_time_moment[12];
    div_pad_rest[1]  <= pad_bit5 ? 14'(pad_magnitude) - pk_charge : 14'(pad_magnitude);
    div_time_rest[1] <= time_bit5 ? 14'(time_magnitude) - pk_charge : 14'(time_magnitude);
    div_pad_quot[1]  <= {5'd0, pad_bit5};
    div_time_quot[1] <= {5'd0, time_bit5};

    for (int stage = 2; stage <= 6; stage++) begin
      div_marker[stage]    <= div_marker[stage-1];
      div_kind[stage]      <= div_kind[stage-1];
      div_frame_end[stage] <= div_frame_end[stage-1];
      div_charge[stage]    <= div_charge[stage-1];
      div_sat[stage]       <= div_sat[stage-1];
      div_pad[stage]       <= div_pad[stage-1];
      div_bin[stage]       <= div_bin[stage-1];
      div_row[stage]       <= div_row[stage-1];
      div_pad_neg[stage]   <= div_pad_neg[stage-1];
      div_time_neg[stage]  <= div_time_neg[stage-1];
      div_pad_rest[stage]  <= pad_fits[stage-1] ? 14'(pad_trial[stage-1] - 15'(div_charge[stage-1])) : 14'(pad_trial[stage-1]);
      div_time_rest[stage] <= time_fits[stage-1] ? 14'(time_trial[stage-1] - 15'(div_charge[stage-1])) : 14'(time_trial[stage-1]);
      div_pad_quot[stage]  <= {div_pad_quot[stage-1][4:0], pad_fits[stage-1]};
      div_time_quot[stage] <= {div_time_quot[stage-1][4:0], time_fits[stage-1]};
    end
  end

  // Offsets rounded toward zero, positions limited to the sector. Both sums
  // carry an extra 32 so that they never go below zero.
  logic [11:0] pad_sum;
  logic [14:0] time_sum;
  logic [10:0] pad_position;
  logic [13:0] time_position;

  always_comb begin
    pad_sum  = {1'b0, div_pad[6], 5'd0} + 12'd32;
    time_sum = {1'b0, div_bin[6], 5'd0} + 15'd32;
    if (div_pad_neg[6]) begin
      pad_sum = pad_sum - 12'(div_pad_quot[6]);
    end else begin
      pad_sum = pad_sum + 12'(div_pad_quot[6]);
    end
    if (div_time_neg[6]) begin
      time_sum = time_sum - 15'(div_time_quot[6]);
    end else begin
      time_sum = time_sum + 15'(div_time_quot[6]);
    end

    if (pad_sum < 12'd32) begin
      pad_position = 11'd0;
    end else if (pad_sum > 12'd2079) begin
      pad_position = 11'd2047;
    end else begin
      pad_position = 11'(pad_sum - 12'd32);
    end
    if (time_sum < 15'd32) begin
      time_position = 14'd0;
    end else if (time_sum > 15'd16415) begin
      time_position = 14'd16383;
    end else begin
      time_position = 14'(time_sum - 15'd32);
    end
  end

  // OUTPUT QUEUE

  // Every candidate and marker takes a credit when issued, so the queue never
  // overflows and the pipeline behind the issue stage never stalls.
  logic [63:0] queue_entry [DEPTH];
  logic [63:0] queue_in;
  logic [63:0] queue_head;
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        credit_take;
  logic [1:0]  credit_give;

  assign queue_in   = {div_kind[6], div_frame_end[6], div_charge[6], div_sat[6], div_row[6], div_pad[6], div_bin[6], pad_position, time_position};
  assign queue_push = div_valid[6];
  assign queue_pop  = cl_valid && cl_ready;
  assign queue_head = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= queue_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_push && queue_count == 4'(DEPTH)));

  assign credit_take = visit && (visit_marker || visit_near);
  assign credit_give = 2'(judge && !peak) + 2'(pk_valid && !keep) + 2'(queue_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used  <= '0;
      credit_taken <= 1'b0;
    end else begin
      credit_used  <= credit_used + 4'(credit_taken) - 4'(credit_give);
      credit_taken <= credit_take;
    end
  end

  assign cl_valid     = queue_count != 4'd0;
  assign cl_kind      = queue_head[63:62];
  assign cl_frame_end = queue_head[61];
  assign cl_charge    = queue_head[60:47];
  assign cl_sat       = queue_head[46];
  assign cl_row       = queue_head[45:40];
  assign cl_pad       = queue_head[39:34];
  assign cl_frame     = queue_head[38:34];
  assign cl_time      = queue_head[33:25];
  assign cl_pad_pos   = queue_head[24:14];
  assign cl_time_pos  = queue_head[13:0];

  // IDLE

  logic divider_busy;

  always_comb begin
    divider_busy = 1'b0;
    for (int stage = 1; stage <= 6; stage++) begin
      divider_busy = divider_busy || div_valid[stage];
    end
  end

  // A reading pass that waits for the next event holds nothing that can move
  assign finder_idle = !head_valid
                    && !(reader_busy && reader_flush)
                    && !marker_pending
                    && !s0_visit && !s0_write
                    && !s1_visit && !s1_write
                    && !s2_visit && !s2_write
                    && !held_valid
                    && !pk_valid
                    && !divider_busy
                    && queue_count == 4'd0;

endmodule
