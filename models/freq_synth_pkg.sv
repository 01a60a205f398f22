package freq_synth_control_pkg;

  bit force_unlock = 1'b0;

endpackage
