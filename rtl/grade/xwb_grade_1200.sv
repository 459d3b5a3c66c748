package xwb_grade;

  localparam int GRADE = 1200;

  // the queue logic reads the s_axis inputs straight from the port
  localparam bit INGRESS_PORT_STAGE = 1'b0;

endpackage
