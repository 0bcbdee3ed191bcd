`timescale 1ns/1ps
// Signals that the test sequences drive and watch.
interface ete_tb_if;

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;
  logic test_mode = 1'b0;
  real clk_period = 0.680;

endinterface
