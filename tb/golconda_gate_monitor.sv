// Self-test clock gate monitors

package golconda_gate_monitor_pkg;

  // Wrapper monitor counts
  int flag_monitors = 0;
  int flag_monitors_checked = 0;

endpackage

// Controller gate monitor
module golconda_control_gate_monitor #(
  parameter int MACROS = 7
) (
  input logic clk,
  input logic rst_n,
  input logic start_taken,
  input logic busy,
  input logic enable
);

  import golconda_gate_monitor_pkg::*;

  string test_name = "workload";
  bit reset_seen = 1'b0;
  longint unsigned checked = 0;

  initial
    void'($value$plusargs("test=%s", test_name));

  task automatic fail(input string text);
    $display("BENCH FAIL %s: self-test clock gates, %s (at %0t)", test_name, text, $time);
    $fatal(1, "self-test clock gate check failed");
  endtask

  // Start checking after the first core reset, because the reset synchronizer starts unknown.
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      // Check reset is known
      if (rst_n !== 1'b1)
        fail($sformatf("core reset of the controller unknown (%b)", rst_n));

      // Check gate is off when idle
      if (start_taken !== 1'b1 && busy !== 1'b1) begin
        if (start_taken !== 1'b0 || busy !== 1'b0)
          fail($sformatf("controller's START taken (%b) or BUSY (%b) unknown", start_taken, busy));
        if (enable !== 1'b0)
          fail($sformatf("controller's gate enable is %b out of reset with no test running and no START taken",
                         enable));
        checked++;
      end
    end
  end

  // Report gates checked
  final begin
    if (checked == 0)
      $display("BENCH FAIL %s: self-test clock gates, controller's gate never checked", test_name);
    else if (flag_monitors != MACROS || flag_monitors_checked != MACROS)
      $display("BENCH FAIL %s: self-test clock gates, %0d wrappers' flag gates found and %0d checked, of %0d",
               test_name, flag_monitors, flag_monitors_checked, MACROS);
    else
      $display("GATES %s: controller's gate checked on %0d edges, the flag gates of %0d wrappers checked",
               test_name, checked, flag_monitors_checked);
  end

endmodule

// Wrapper flag gate monitor
module golconda_flag_gate_monitor #(
  // Allow four edges after the select falls, because it reaches the enable through four flags
  // (port_enable, read_done, read_compare and read_judge) of one edge each.
  parameter int DRAIN = 4
) (
  input logic clk,
  input logic rst_n,
  input logic bist_select,
  input logic bist_clear,
  input logic enable
);

  import golconda_gate_monitor_pkg::*;

  string test_name = "workload";
  string path;
  string wrapper;
  bit reset_seen = 1'b0;
  int select_low = 0;
  longint unsigned checked = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));

    // Take wrapper name from scope
    path = $sformatf("%m");
    wrapper = path;
    for (int k = path.len() - 1; k > 0; k--)
      if (path[k] == ".") begin
        wrapper = path.substr(0, k - 1);
        break;
      end

    flag_monitors++;
  end

  task automatic fail(input string text);
    $display("BENCH FAIL %s: self-test clock gates, %s (at %0t)", test_name, text, $time);
    $fatal(1, "self-test clock gate check failed");
  endtask

  always @(posedge clk) begin
    // Count edges with select low
    if (bist_select === 1'b0)
      select_low = select_low > DRAIN ? select_low : select_low + 1;
    else
      select_low = 0;

    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      // Check reset is known
      if (rst_n !== 1'b1)
        fail($sformatf("core reset of %s unknown (%b)", wrapper, rst_n));

      // Skip the edge with bist_clear high, because the gate also runs when bist_clear clears the
      // fail bit after a START is taken.
      if (select_low > DRAIN && bist_clear !== 1'b1) begin
        if (bist_clear !== 1'b0)
          fail($sformatf("bist_clear of %s unknown (%b)", wrapper, bist_clear));
        if (enable !== 1'b0)
          fail($sformatf("flag gate enable of %s is %b out of reset with the select low for more than %0d edges",
                         wrapper, enable, DRAIN));
        if (checked == 0)
          flag_monitors_checked++;
        checked++;
      end
    end
  end

endmodule
