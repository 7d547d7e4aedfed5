// =============================================================================
// reset_skew_pkg.sv : reset offsets and verdict of the skew tests
// =============================================================================

`timescale 1ns/1ps

package reset_skew_pkg;

  // ---------------------------------------------------------------------------
  // Reset offsets from the sampling edge
  // ---------------------------------------------------------------------------

  localparam int FAR_BEFORE [6] = '{-100000, -60000, -30000, -12000, -9000, -6000};
  localparam int FAR_AFTER  [4] = '{2000, 5000, 12000, 30000};

  // Picoseconds, so that the steps add up exactly. earliest keeps the far
  // points inside the case's transfer. The edge one period earlier is swept
  // too, because a design may take its inputs there and use them at the edge.
  function automatic void sweep_offsets(ref int offsets[$], input int earliest, input int period);
    offsets = {};

    foreach (FAR_BEFORE[i]) begin
      if (FAR_BEFORE[i] >= earliest)
        offsets.push_back(FAR_BEFORE[i]);
    end

    for (int offset = -period - 3000; offset <= -period + 1000; offset += 100)
      offsets.push_back(offset);

    for (int offset = -3000; offset < -1500; offset += 100)
      offsets.push_back(offset);

    // 50 ps steps across the 1.0 ns and 0.1 ns skews
    for (int offset = -1500; offset <= 500; offset += 50)
      offsets.push_back(offset);

    for (int offset = 600; offset <= 1000; offset += 100)
      offsets.push_back(offset);

    foreach (FAR_AFTER[i])
      offsets.push_back(FAR_AFTER[i]);
  endfunction

  function automatic string offset_text(input string edge_name, input int offset);
    return $sformatf("%s%s%0.2f ns", edge_name, offset < 0 ? "-" : "+", (offset < 0 ? -offset : offset) / 1000.0);
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  // Failures by offset, each outcome listed once however many phases gave it
  class verdict;
    string case_name;
    string edge_name;
    int    points   = 0;
    int    failures = 0;
    string outcomes [int][$];
    string problems [$];

    function new(input string case_name, input string edge_name);
      this.case_name = case_name;
      this.edge_name = edge_name;
    endfunction

    function void pass();
      points++;
    endfunction

    function void fail(input int offset, input string outcome);
      string seen [$];

      points++;
      failures++;
      if (outcomes.exists(offset))
        seen = outcomes[offset].find(text) with (text == outcome);
      if (seen.size() == 0)
        outcomes[offset].push_back(outcome);
    endfunction

    // A fault that stops the sweep, such as a reference pass without the edge
    function void problem(input string text);
      failures++;
      problems.push_back(text);
    endfunction

    // Prints the summary line and returns 1 on a pass
    function bit report(input string pass_note);
      string listed;

      if (failures == 0 && points > 0) begin
        $display("RESET SKEW PASS: %s, %0d points, %s", case_name, points, pass_note);
        return 1'b1;
      end

      foreach (problems[i]) begin
        if (listed.len() > 0)
          listed = {listed, "; "};
        listed = {listed, problems[i]};
      end
      foreach (outcomes[offset]) begin
        string texts [$];

        texts = outcomes[offset];
        if (listed.len() > 0)
          listed = {listed, "; "};
        listed = {listed, offset_text(edge_name, offset)};
        foreach (texts[i])
          listed = {listed, i == 0 ? " " : " or ", texts[i]};
      end
      if (listed.len() == 0)
        listed = "no point ran";
      $display("RESET SKEW FAIL: %s, %0d of %0d points: %s", case_name, failures, points, listed);
      return 1'b0;
    endfunction
  endclass

endpackage
