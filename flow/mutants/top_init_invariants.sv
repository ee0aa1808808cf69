// Invariants of stlb_top that make mutant 27 of the top's draw change no
// output. The mutant forces '&subbank_init_done' to 1 in u_slice1's init_done
// register, which then holds m, the value of u_slice1.rst_n one edge earlier.
// Its only readers are the sequencer's ports_open term (slice_init_done ==
// '1) and u_slice1.u_maintenance's start and arrival_slot. In every state
// where m and the RTL's init_done differ, ports_same and maint_same say that
// both readers give the same value for either input, so the mutant and the RTL
// step alike from any common state. The other assertions only make the set
// inductive. mutant_proofs.py wraps stlb_top in a module that drives every
// input freely and declares m, I (slice_init_done), sb, set0 and quiet, and
// includes this file there. Each assertion is one bit of ok; the checker
// module asserts each bit.
  assign ok[0] = !(m != I[1]) || !(I[0] && I[2] && I[3]);                                       // ports_same
  assign ok[1] = !(m != I[1]) || (dut.u_slice1.u_maintenance.fifo_count == '0 && !dut.maint_valid[1]); // maint_same
  assign ok[2] = dut.slice_reset_n == {4{dut.reset_n}};                                          // resets_equal
  assign ok[3] = I == {4{I[0]}};                                                                 // init_equal
  assign ok[4] =                                                                                 // sweeps_equal
    dut.u_slice0.g_subbank[1].u_subbank.init_set == set0 && dut.u_slice0.g_subbank[1].u_subbank.init_done == sb &&
    dut.u_slice1.g_subbank[0].u_subbank.init_set == set0 && dut.u_slice1.g_subbank[0].u_subbank.init_done == sb &&
    dut.u_slice1.g_subbank[1].u_subbank.init_set == set0 && dut.u_slice1.g_subbank[1].u_subbank.init_done == sb &&
    dut.u_slice2.g_subbank[0].u_subbank.init_set == set0 && dut.u_slice2.g_subbank[0].u_subbank.init_done == sb &&
    dut.u_slice2.g_subbank[1].u_subbank.init_set == set0 && dut.u_slice2.g_subbank[1].u_subbank.init_done == sb &&
    dut.u_slice3.g_subbank[0].u_subbank.init_set == set0 && dut.u_slice3.g_subbank[0].u_subbank.init_done == sb &&
    dut.u_slice3.g_subbank[1].u_subbank.init_set == set0 && dut.u_slice3.g_subbank[1].u_subbank.init_done == sb;
  assign ok[5] = !I[0] || sb;                                                                    // init_after_sweep
  assign ok[6] = !I[1] || m;                                                                     // mutant_later
  assign ok[7] = I[0] || quiet;                                                                  // quiet_in_sweep
