// Output scoreboard: matches each group of eight beam beats to its channel-sample by a fixed latency

module slc_tb_scoreboard
  import slc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam int PRINT_LIMIT = 30;

  // latency counts from the edge that samples a channel-sample's first beat to the edge that
  // launches its last output beat. A receiver samples that beat one edge later, which is how the
  // limit and the reported figure count.
  record_t     pending [$];
  int          observed [int];
  int          latency = -1;
  int          latency_limit = 176;

  logic [15:0] group [8];
  int          group_beats = 0;
  longint      group_first = 0;

  int          errors = 0;
  longint      groups = 0;
  longint      compared = 0;
  longint      last_end = 0;
  int          optional_lost = 0;

  // Groups of the channel-samples marked for capture, by frame
  logic [127:0] captured [int];
  logic [127:0] captured_expected [int];

  bit          measuring = 0;
  longint      measured = 0;
  longint      measure_first = 0;
  longint      measure_last = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR %0t outputs: %s", $realtime, text);
  endfunction

  function automatic void expect_sample(record_t record);
    pending.push_back(record);
  endfunction

  // A channel-sample involved in an overrun has undefined results, so its output is neither
  // compared nor required. It still may not come at any other time.
  function automatic void release_sample(longint start);
    foreach (pending[i])
      if (pending[i].start == start) begin
        pending[i].check = 0;
        pending[i].optional = 1;
      end
  endfunction

  // 1 if the frame gave outputs, 0 if not, -1 while unknown
  function automatic int outcome(int frame_id);
    if (observed.exists(frame_id))
      return observed[frame_id];
    return -1;
  endfunction

  // Channel-samples still owed an output
  function automatic int owed();
    int count;
    count = 0;
    foreach (pending[i])
      if (!pending[i].optional
          && (pending[i].fate == FATE_MUST || (pending[i].fate == FATE_MAYBE && outcome(pending[i].frame_id) == 1)))
        count++;
    return count;
  endfunction

  function automatic void start_measure();
    measuring = 1;
    measured = 0;
  endfunction

  function automatic void stop_measure();
    measuring = 0;
  endfunction

  function automatic void resolve(record_t record, bit produced);
    string where;
    where = $sformatf("frame %0d channel %0d (first beat at edge %0d)", record.frame, record.channel, record.start);
    if (record.optional) begin
      if (!produced && record.fate != FATE_NOT) begin
        optional_lost++;
        $display("NOTE %0t no output for %s, which an overrun involves", $realtime, where);
      end
      return;
    end
    if (record.fate == FATE_MUST && !produced)
      error($sformatf("no output for %s within %0d cycles", where, latency < 0 ? latency_limit : latency + 1));
    if (record.fate == FATE_NOT && produced)
      error($sformatf("output for %s, which is in a frame that must not be processed", where));
    if (record.fate == FATE_MAYBE && observed.exists(record.frame_id) && observed[record.frame_id] != int'(produced))
      error($sformatf("%s is %0s, unlike the rest of its frame", where, produced ? "processed" : "not processed"));
    observed[record.frame_id] = int'(produced);
  endfunction

  function automatic void compare(record_t record);
    for (int beam = 0; beam < 8; beam++) begin
      if (group[beam] !== record.expected[16 * beam +: 16])
        error($sformatf("mismatch frame %0d channel %0d beam %0d: expected re %0d im %0d, got re %0d im %0d (first beat at edge %0d)",
                        record.frame, record.channel, beam,
                        $signed(record.expected[16 * beam +: 8]), $signed(record.expected[16 * beam + 8 +: 8]),
                        $signed(group[beam][7:0]), $signed(group[beam][15:8]), record.start));
    end
    compared++;
  endfunction

  function automatic void expire(longint now);
    while (pending.size() > 0 && pending[0].start + (latency < 0 ? latency_limit : latency) < now)
      resolve(pending.pop_front(), 0);
  endfunction

  function automatic void complete(longint last);
    record_t record;
    groups++;
    last_end = last;
    if (latency < 0) begin
      while (pending.size() > 0 && pending[0].fate == FATE_NOT)
        resolve(pending.pop_front(), 0);
      if (pending.size() == 0) begin
        error($sformatf("output group ending at edge %0d with no channel-sample sent", last));
        return;
      end
      latency = int'(last - pending[0].start);
      $display("NOTE %0t latency from first input beat to last output beat: %0d cycles", $realtime, latency + 1);
      if (latency + 1 > latency_limit)
        error($sformatf("latency %0d cycles is over the limit of %0d", latency + 1, latency_limit));
    end
    expire(last);
    if (pending.size() == 0 || pending[0].start != last - latency) begin
      error($sformatf("output group ending at edge %0d belongs to no channel-sample at latency %0d", last, latency + 1));
      return;
    end
    record = pending.pop_front();
    resolve(record, 1);
    if (record.check)
      compare(record);
    if (record.capture) begin
      for (int beam = 0; beam < 8; beam++)
        captured[record.frame][16 * beam +: 16] = group[beam];
      captured_expected[record.frame] = record.expected;
    end
    if (measuring) begin
      if (measured == 0)
        measure_first = last - 7;
      measure_last = last - 7;
      measured++;
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      // A core reset clears every valid flag, so what was in flight is lost. The first edges
      // after power-up are left out, since the flops may not have seen the reset yet.
      if (out_valid && cycle > 2)
        error("out_valid is high during the core reset");
      pending.delete();
      group_beats = 0;
    end else begin
      if (out_valid) begin
        if (group_beats == 0)
          group_first = cycle;
        group[group_beats] = out_data;
        group_beats++;
        if (group_beats == 8) begin
          complete(cycle);
          group_beats = 0;
        end
      end else begin
        if (group_beats != 0) begin
          error($sformatf("output group of %0d beats starting at edge %0d, not 8", group_beats, group_first));
          group_beats = 0;
        end
        if (out_data !== 0)
          error($sformatf("out_data is %04h while out_valid is low", out_data));
      end
      expire(cycle);
    end
  end

endmodule
