// Results of the SRAM port monitors
package rxb_bist_monitor_pkg;

  bit monitors_on = 1'b0;
  int switches [string];
  int violations = 0;

endpackage
