// Logic that the third late change builds from spare cells, around the track saturation flag.
//
// The 16 entry flags are state word bits 18i+17, whose registers lie along the sort channel
// from x = 345 to 2,360 um, and the channel opens to the east only. A flag from the west end
// travels about 2 mm on Metal2 and Metal3, which a chain of size-1 spare gates drives in about
// 10 ns (run 16). The flags are therefore gathered group by group from west to east: each
// channel spare group ORs the flags nearest to it into what arrives from the west, and its
// sg13g2_buf_8 carries the result to the next group. The buffers are instances, so synthesis
// keeps them and builds each group's gates on its own. Which flags each group takes follows
// where their registers lie on the layouts of runs 26 and 27; the change script checks it.
module eco3_patch (
  input  logic [15:0] entry_flags,         // saturation flags of the word's 16 entries, as the result unit reads them
  input  logic [2:0]  phase_n,             // result unit phase, inverted in the design or by a spare
  input  logic        read_data_valid,
  input  logic        stage_valid,
  input  logic        frame_open,
  input  logic        rb_valid,
  input  logic        flag_held,           // the spare flop that holds the flag

  input  logic        stage_data_in,       // bit 17 of the output stage, as the earlier revisions load it
  output logic        stage_data_next,
  output logic        flag_next
);

  logic load;
  logic result_push;
  logic [3:0] gathered;                    // OR of the flags west of and at channel group g
  logic [3:0] carried;                     // the same, driven on by the group's buffer
  logic       any_flag;

  // Channel group 0 (x about 460 um): entries 0, 1 and 11
  assign gathered[0] = entry_flags[0] | entry_flags[1] | entry_flags[11];
  // Channel group 1 (x about 850 um): entries 2, 10, 12 and 13
  assign gathered[1] = carried[0] | entry_flags[2] | entry_flags[10] | entry_flags[12] | entry_flags[13];
  // Channel group 2 (x about 1,245 um): entries 3 and 14
  assign gathered[2] = carried[1] | entry_flags[3] | entry_flags[14];
  // Channel group 3 (x about 1,640 um): entries 4, 5, 6 and 15
  assign gathered[3] = carried[2] | entry_flags[4] | entry_flags[5] | entry_flags[6] | entry_flags[15];

  (* keep *) sg13g2_buf_8 hop_0 (.A(gathered[0]), .X(carried[0]));
  (* keep *) sg13g2_buf_8 hop_1 (.A(gathered[1]), .X(carried[1]));
  (* keep *) sg13g2_buf_8 hop_2 (.A(gathered[2]), .X(carried[2]));
  (* keep *) sg13g2_buf_8 hop_3 (.A(gathered[3]), .X(carried[3]));

  // East of the channel (x about 2,060 um): entries 7, 8 and 9, next to the flag register
  assign any_flag = carried[3] | entry_flags[7] | entry_flags[8] | entry_flags[9];

  assign load      = (phase_n == 3'b100) & read_data_valid;      // LOAD, phase 3
  assign flag_next = load ? any_flag : flag_held;

  // Bit 17 of a track result is 0 before the change, so the flag is ORed in
  // exactly when a track result is pushed, never with a trailer or readback.
  assign result_push     = (phase_n == 3'b001) & ~stage_valid & (~rb_valid | frame_open);   // EMIT, phase 6
  assign stage_data_next = stage_data_in | (result_push & flag_held);

endmodule
