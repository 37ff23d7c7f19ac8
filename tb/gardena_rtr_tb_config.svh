// Router testbench runs outside the sign-off list: config

  // Dispatch
  task automatic run_config_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      default: known = 1'b0;
    endcase
  endtask
