// ---------------------------------------------------------------------------
// workload_monitor.sv   Lost buffer slots of a top-level run by time
// ---------------------------------------------------------------------------

// Bound into darter_wqf under the top-level testbench. Every 100 cycles it
// prints one line: descriptors issued and delivered, write slots with an
// empty skid, write cycles without a claim, completion beats taken and
// held, cycles with speculation closed, and the mean free slots, busy miss
// registers, untranslated slots, slots waiting for a fill and free tags.

module workload_monitor
  import wqf_pkg::*;
(
  input logic                  clk,
  input logic                  write_phase,
  input logic                  claim_accept,
  input logic                  issue_valid,
  input logic [3:0]            issue_count,
  input logic                  deliver_valid,
  input logic [2:0]            skid_fill,
  input logic                  host_cpl_valid,
  input logic                  host_cpl_ready,
  input logic                  speculation_open,
  input logic [SLOT_BITS:0]    free_total,
  input logic [MISS_COUNT-1:0] miss_busy,
  input logic [SLOT_COUNT-1:0] untranslated,
  input logic [SLOT_COUNT-1:0] waits,
  input logic [TAG_BITS-1:0]   free_tags
);

  localparam int PERIOD = 100;

  longint cycle = 0;
  int     issued = 0;
  int     delivered = 0;
  int     empty = 0;
  int     unclaimed = 0;
  int     beats = 0;
  int     held = 0;
  int     closed = 0;
  longint free_sum = 0;
  longint miss_sum = 0;
  longint untranslated_sum = 0;
  longint waits_sum = 0;
  longint tags_sum = 0;

  always @(posedge clk) begin
    cycle++;
    if (issue_valid) issued += int'(issue_count);
    if (deliver_valid) delivered++;
    if (write_phase && (skid_fill == '0)) empty++;
    if (write_phase && !claim_accept) unclaimed++;
    if (host_cpl_valid && host_cpl_ready) beats++;
    if (host_cpl_valid && !host_cpl_ready) held++;
    if (!speculation_open) closed++;
    free_sum         += free_total;
    miss_sum         += $countones(miss_busy);
    untranslated_sum += $countones(untranslated);
    waits_sum        += $countones(waits);
    tags_sum         += free_tags;

    if ((cycle % PERIOD) == 0) begin
      $display("- monitor %0.1f ns: issued %0d delivered %0d empty %0d unclaimed %0d beats %0d held %0d closed %0d, mean free %0.1f misses %0.1f untranslated %0.1f waiting %0.1f tags %0.1f",
               $realtime, issued, delivered, empty, unclaimed, beats, held, closed,
               real'(free_sum) / PERIOD, real'(miss_sum) / PERIOD, real'(untranslated_sum) / PERIOD,
               real'(waits_sum) / PERIOD, real'(tags_sum) / PERIOD);
      issued           = 0;
      delivered        = 0;
      empty            = 0;
      unclaimed        = 0;
      beats            = 0;
      held             = 0;
      closed           = 0;
      free_sum         = 0;
      miss_sum         = 0;
      untranslated_sum = 0;
      waits_sum        = 0;
      tags_sum         = 0;
    end
  end

endmodule

bind darter_wqf workload_monitor u_workload_monitor (
  .clk              (core_clk),
  .write_phase      (write_phase),
  .claim_accept     (claim_accept),
  .issue_valid      (issue_valid),
  .issue_count      (u_slot_table.fetch_count),
  .deliver_valid    (deliver_valid),
  .skid_fill        (u_cpl_rx.skid_fill),
  .host_cpl_valid   (host_cpl_valid),
  .host_cpl_ready   (host_cpl_ready),
  .speculation_open (u_fetch_sched.speculation_open),
  .free_total       (u_slot_table.free_total),
  .miss_busy        (u_xlat.miss_busy),
  .untranslated     (u_slot_table.slot_untranslated),
  .waits            (u_slot_table.slot_waits),
  .free_tags        (u_tag_table.free_count)
);
