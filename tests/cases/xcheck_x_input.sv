// X on a request valid

`timescale 1ns/1ps

module xcheck_x_input;

  atu_xcheck_tb bench ();

  // Drive X on rq1_req_valid for two cycles while port 1 is idle
  initial begin
    wait (bench.released_cycles == 10);
    $display("[%0d] xcheck_x_input: rq1_req_valid is X", bench.cycle);
    force bench.dut.rq1_req_valid = 1'bx;
    wait (bench.released_cycles == 12);
    release bench.dut.rq1_req_valid;
    $display("[%0d] xcheck_x_input: rq1_req_valid released", bench.cycle);
  end

endmodule
