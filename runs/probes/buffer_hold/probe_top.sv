// Probe around the project's testbench: buffer decisions, releases, frees and symbol offers
module probe_top;
  coconut_btr_tb tb ();
  int cyc = -1;
  bit started = 0;
  logic [7:0] free_q = '1;
  int fd;
  string name;
  initial begin
    if (!$value$plusargs("test=%s", name)) name = "x";
    fd = $fopen({"probe_", name, ".log"}, "w");
  end
  always @(posedge tb.clk) begin
    if (tb.counting) cyc <= cyc + 1;
    // cyc here is the number of this edge (the tb's cycle counter before it increments)
    if (tb.counting) begin
      if (tb.smp_valid)
        $fwrite(fd, "S %0d %0d %0d\n", cyc + 1, tb.smp_carrier, tb.smp_sof);
      if (tb.dut.win_start)
        $fwrite(fd, "W %0d %0d %0d %b\n", cyc + 1, tb.dut.win_carrier, tb.dut.win_slot, tb.dut.u_writer.free);
      for (int b = 0; b < 8; b++) begin
        if (tb.dut.u_writer.free[b] && !free_q[b])
          $fwrite(fd, "F %0d %0d\n", cyc + 1, b);
        if (tb.dut.u_writer.buffer_release[b])
          $fwrite(fd, "R %0d %0d\n", cyc + 1, b);
      end
      free_q <= tb.dut.u_writer.free;
      if (tb.sym_valid)
        $fwrite(fd, "V %0d %0d %0d %0d %0d %0d\n", cyc + 1, tb.sym_carrier, tb.sym_slot, tb.sym_index, tb.sym_last, tb.sym_ready);
    end
  end
endmodule
