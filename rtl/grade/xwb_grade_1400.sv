package xwb_grade;

  localparam int GRADE = 1400;

  // every s_axis input is registered once at the port, because the port budgets leave the queue
  // logic no setup and hold window at this period
  localparam bit INGRESS_PORT_STAGE = 1'b1;

endpackage
