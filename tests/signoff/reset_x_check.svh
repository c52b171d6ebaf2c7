// Unknown-output monitor shared by the reset benches. The bench declares CONTROLS,
// control (the control outputs packed), control_name, clk, and sets checking while the
// outputs must be known. Outputs are sampled on the falling edge of clk.

  logic             checking;
  string            phase;
  int               unknown_count [CONTROLS];
  int               failures;

  initial begin
    checking = 1'b0;
    phase = "start";
    failures = 0;
    foreach (unknown_count[i]) unknown_count[i] = 0;
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_count[i] == 0) begin
            $display("RESET-X FAIL %s: %s unknown at %0t", phase, control_name[i], $time);
            failures++;
          end
          unknown_count[i]++;
        end
      end
    end
  end

  // Reports the outputs that were unknown in the phase just checked, then clears the counts
  task automatic end_phase();
    int bad;
    bad = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) bad++;
      unknown_count[i] = 0;
    end
    if (bad == 0) $display("phase %s: %0d control outputs known", phase, CONTROLS);
    else $display("phase %s: %0d of %0d control outputs unknown", phase, bad, CONTROLS);
  endtask

  // A start with every output known would mean the simulator did not start from X
  task automatic check_x_start();
    int unknown;
    unknown = 0;
    for (int i = 0; i < CONTROLS; i++) if ($isunknown(control[i])) unknown++;
    $display("start: %0d of %0d control outputs unknown", unknown, CONTROLS);
    if (unknown == 0) begin
      $display("RESET-X FAIL: the run did not start from unknown state");
      failures++;
    end
  endtask

  task automatic list_controls();
    string names;
    names = "";
    for (int i = 0; i < CONTROLS; i++) names = {names, " ", control_name[i]};
    $display("control outputs:%s", names);
  endtask

  task automatic finish_check();
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d unknown outputs", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  endtask
