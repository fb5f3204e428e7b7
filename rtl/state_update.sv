// Per-slot state words holding the 16 largest charges with their sum and count.
module state_update #(
  parameter int SLOTS = 12
) (
  input  logic          clk,
  input  logic          rst_n,

  // Edge 4 inputs from association
  input  logic          u_cluster,
  input  logic          u_valid,
  input  logic          u_ctx,
  input  logic [4:0]    u_slot,
  input  logic [16:0]   u_charge,
  input  logic          u_sat,
  input  logic          u_frame_last,
  input  logic          u_abort,
  input  logic [4:0]    u_frame,
  input  logic [7:0]    u_dropped,

  input  logic          activate,
  input  logic          activate_context,

  // Result unit read port
  input  logic          read_request,
  input  logic          read_ctx,
  input  logic [4:0]    read_slot,
  output logic          read_grant,
  output logic          read_data_valid,
  output logic [319:0]  read_word,

  // Frame token, sent after the frame's last write
  output logic          done_valid,
  output logic          done_ctx,
  output logic          done_abort,
  output logic [4:0]    done_frame,
  output logic [7:0]    done_dropped
);

  // STATE MEMORY PORT

  logic [319:0] read_data;
  logic [319:0] write_data;
  logic [5:0]   write_address;
  logic         write_pending;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;

  // Association reserves the port for every cluster at edge 4, matched or not,
  // so that the port decision never waits for the winner. A write that meets
  // such a read waits one cycle, which the bypass below covers.
  assign read_grant  = read_request & ~u_cluster & ~write_pending;
  assign ram_enable  = u_cluster | write_pending | read_request;
  assign ram_write   = ~u_cluster & write_pending;
  assign ram_address = u_cluster ? {u_ctx, u_slot}
                     : write_pending ? write_address
                     : {read_ctx, read_slot};

  ram_1p_64x64 u_state_ram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_address),
    .write_data (write_data[63:0]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[63:0])
  );

  ram_1p_64x64 u_state_ram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_address),
    .write_data (write_data[127:64]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[127:64])
  );

  ram_1p_64x64 u_state_ram2 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_address),
    .write_data (write_data[191:128]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[191:128])
  );

  ram_1p_64x64 u_state_ram3 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_address),
    .write_data (write_data[255:192]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[255:192])
  );

  ram_1p_64x64 u_state_ram4 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_address),
    .write_data (write_data[319:256]),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data[319:256])
  );

  // EDGE 4, ADDRESS

  logic         s4_update;
  logic         s4_result;
  logic [5:0]   s4_address;
  logic [16:0]  s4_charge;
  logic         s4_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_update  <= 1'b0;
      s4_result  <= 1'b0;
      s4_address <= '0;
    end else begin
      s4_update  <= u_valid;
      s4_result  <= read_grant;
      s4_address <= u_cluster ? {u_ctx, u_slot} : {read_ctx, read_slot};
    end
  end

  always_ff @(posedge clk) begin
    s4_charge <= u_charge;
    s4_sat    <= u_sat;
  end

  // Valid bits, cleared for a context at its activation
  logic [1:0][SLOTS-1:0] word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      for (int ctx = 0; ctx < 2; ctx++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (activate && activate_context == ctx[0]) begin
            word_valid[ctx][slot] <= 1'b0;
          end else if (s4_update && s4_address == {ctx[0], 5'(slot)}) begin
            word_valid[ctx][slot] <= 1'b1;
          end
        end
      end
    end
  end

  // EDGE 5, READ DATA

  logic         select_valid;
  logic         select_bypass;
  logic [319:0] state_word;

  always_comb begin
    select_valid = 1'b0;
    for (int ctx = 0; ctx < 2; ctx++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (s4_address == {ctx[0], 5'(slot)}) begin
          select_valid = word_valid[ctx][slot];
        end
      end
    end
  end

  // The last write data stands in for a word whose write is still on its way
  assign select_bypass = s4_update & (s4_address == write_address);

  always_ff @(posedge clk) begin
    if (!select_valid) begin
      state_word <= '0;
    end else if (select_bypass) begin
      state_word <= write_data;
    end else begin
      state_word <= read_data;
    end
  end

  assign read_word = state_word;

  logic         s5_update;
  logic [5:0]   s5_address;
  logic [16:0]  s5_charge;
  logic         s5_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_update       <= 1'b0;
      s5_address      <= '0;
      read_data_valid <= 1'b0;
    end else begin
      s5_update       <= s4_update;
      s5_address      <= s4_address;
      read_data_valid <= s4_result;
    end
  end

  always_ff @(posedge clk) begin
    s5_charge <= s4_charge;
    s5_sat    <= s4_sat;
  end

  // EDGE 6, INSERTION

  logic [15:0][16:0] entry_charge;
  logic [15:0][17:0] entry;
  logic [24:0]       sum;
  logic [6:0]        count;
  logic [15:0]       keeps_place;
  logic [319:0]      next_word;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      entry[index]        = state_word[18*index +: 18];
      entry_charge[index] = entry[index][16:0];
    end
    sum   = state_word[312:288];
    count = state_word[319:313];

    // Thermometer code, high for every kept entry at or above the new charge
    for (int index = 0; index < 16; index++) begin
      keeps_place[index] = (count > 7'(index)) & (entry_charge[index] >= s5_charge);
    end

    for (int index = 0; index < 16; index++) begin
      if (keeps_place[index]) begin
        next_word[18*index +: 18] = entry[index];
      end else if (index == 0 || keeps_place[index-1]) begin
        next_word[18*index +: 18] = {s5_sat, s5_charge};
      end else begin
        next_word[18*index +: 18] = entry[index-1];
      end
    end
    next_word[312:288] = sum + {8'b0, s5_charge};
    next_word[319:313] = count + 7'd1;
  end

  // The write waits at most one cycle, so it is done before the next update
  // reaches this edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
    end else begin
      write_pending <= s5_update | (write_pending & u_cluster);
      if (s5_update) begin
        write_address <= s5_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s5_update) begin
      write_data <= next_word;
    end
  end

  // FRAME TOKEN

  logic [3:0]       token_valid;
  logic [3:0][14:0] token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token       <= '0;
    end else begin
      token_valid <= {token_valid[2:0], u_frame_last};
      token       <= {token[2:0], {u_ctx, u_abort, u_frame, u_dropped}};
    end
  end

  assign done_valid   = token_valid[3];
  assign done_ctx     = token[3][14];
  assign done_abort   = token[3][13];
  assign done_frame   = token[3][12:8];
  assign done_dropped = token[3][7:0];

endmodule
