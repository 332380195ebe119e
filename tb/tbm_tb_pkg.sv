// Orrisroot-TBM bench classes
`timescale 1ns/1ps
package tbm_tb_pkg;

  import tbm_pkg::*;
  import tbm_model_pkg::*;

  // lanes of the block under test, as LANES on the top
  localparam int LANES = 2;

  `include "tbm_context.sv"
  `include "tbm_pdu_factory.sv"
  `include "tbm_ingress_driver.sv"
  `include "tbm_grant_driver.sv"
  `include "tbm_register_driver.sv"
  `include "tbm_ready_driver.sv"
  `include "tbm_scoreboard.sv"
  `include "tbm_monitor.sv"
  `include "tbm_env.sv"
  `include "tbm_traffic.sv"
  `include "tbm_tests.sv"

endpackage
