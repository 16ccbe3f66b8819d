// Hold of the last error pair, in spare cells

// Each instance is placed on the nearest free spare cell of its master by
// eco/metal_map.py, which also binds the ports to nets of the routed base.
// AO21 and OA21 serve as two-input AND gates where one input stays on
// the island's low tie. The flops keep their clock and scan pins.
module hold_error_patch (
  input  start,             // request taken this cycle
  input  reset_n,           // core reset released
  input  control_hold,      // no CONTROL write, or core reset
  input  control_write,     // CONTROL write out of reset
  input  failure_hold,      // no failed completion, out of reset
  input  address_0_n,
  input  address_1_n,
  input  address_2_n,
  input  address_3_n,
  input  write_n,
  input  data_1_n,
  input  data_31_n,
  input  read_bit_1,        // released next state of acknowledge_data[1]
  input  read_bit_31,       // released next state of acknowledge_data[31]
  output error_hold,        // new hold of the 34 last-error flops
  output error_load,        // new load of the 34 last-error flops
  output next_read_bit_1,
  output next_read_bit_31
);

  wire hold_error, held;

  // decode a LAST_ERROR access and its release write
  NOR2x1_ASAP7_75t_L  address_31 (.A(address_3_n), .B(address_1_n), .Y(address_3_1));
  OA21x2_ASAP7_75t_L  address_20 (.A1(address_2_n), .A2(1'b0), .B(address_0_n), .Y(address_2_0_zero));
  OA21x2_ASAP7_75t_L  last_error (.A1(address_3_1), .A2(1'b0), .B(address_2_0_zero), .Y(last_error_address));
  OA21x2_ASAP7_75t_L  last_error_access (.A1(last_error_address), .A2(1'b0), .B(start), .Y(last_error_start));
  NOR2x1_ASAP7_75t_L  release_data (.A(write_n), .B(data_31_n), .Y(write_31));
  NAND2x1_ASAP7_75t_L release_n (.A(last_error_start), .B(write_31), .Y(error_release_n));
  OA21x2_ASAP7_75t_L  keep (.A1(reset_n), .A2(1'b0), .B(error_release_n), .Y(keep_held));

  // hold the pair while held stays set
  AO21x1_ASAP7_75t_L  hold (.A1(held), .A2(keep_held), .B(failure_hold), .Y(error_hold_local));
  BUFx2_ASAP7_75t_L   hold_buffer (.A(error_hold_local), .Y(error_hold));
  INVx1_ASAP7_75t_L   load (.A(error_hold_local), .Y(error_load));

  // hold_error, stored inverted since the flop has only QN
  NOR2x1_ASAP7_75t_L  control_data (.A(control_hold), .B(data_1_n), .Y(control_data_1));
  AO21x1_ASAP7_75t_L  control_next (.A1(control_hold), .A2(hold_error), .B(control_data_1), .Y(hold_error_next));
  NAND2x1_ASAP7_75t_L control_reset (.A(hold_error_next), .B(reset_n), .Y(hold_error_d));
  SDFHx1_ASAP7_75t_L  hold_error_flop (.D(hold_error_d), .QN(hold_error));

  // held, stored inverted
  NAND2x1_ASAP7_75t_L enabled (.A(hold_error), .B(reset_n), .Y(hold_error_n));
  NOR2x1_ASAP7_75t_L  failure (.A(failure_hold), .B(hold_error_n), .Y(held_set));
  AO21x1_ASAP7_75t_L  held_next (.A1(held), .A2(keep_held), .B(held_set), .Y(held_kept));
  NAND2x1_ASAP7_75t_L no_clear (.A(control_write), .B(data_1_n), .Y(no_hold_clear));
  NAND2x1_ASAP7_75t_L held_reset (.A(held_kept), .B(no_hold_clear), .Y(held_d));
  SDFHx1_ASAP7_75t_L  held_flop (.D(held_d), .QN(held));

  // read back hold_error in CONTROL bit 1 and held in LAST_ERROR bit 31
  AO21x1_ASAP7_75t_L  control_32 (.A1(address_3_n), .A2(address_2_n), .B(1'b0), .Y(address_3_2_zero));
  INVx1_ASAP7_75t_L   address_1 (.A(address_1_n), .Y(address_1_one));
  NOR2x1_ASAP7_75t_L  control_10 (.A(address_1_one), .B(address_0_n), .Y(address_1_0_one));
  OA21x2_ASAP7_75t_L  control_address (.A1(address_3_2_zero), .A2(1'b0), .B(address_1_0_one), .Y(control_address_hit));
  OA21x2_ASAP7_75t_L  control_access (.A1(control_address_hit), .A2(1'b0), .B(start), .Y(control_start));
  AO21x1_ASAP7_75t_L  read_1 (.A1(control_start), .A2(hold_error), .B(read_bit_1), .Y(next_read_bit_1));
  AO21x1_ASAP7_75t_L  read_31 (.A1(last_error_start), .A2(held), .B(read_bit_31), .Y(next_read_bit_31));

endmodule
