// Bewick-CRE master row check

`timescale 1ns/1ps

package master_rows_pkg;

  typedef struct {
    int           at_edge;
    bit           wide;
    logic [7:0]   address;
    logic [127:0] data;
  } row_write_t;

  row_write_t writes [$];

endpackage

// Write probe

module master_rows_probe #(
  parameter bit WIDE  = 1'b1,
  parameter int WIDTH = 128
) (
  input wire             clk,
  input wire             ce_in,
  input wire             we_in,
  input wire [7:0]       addr_in,
  input wire [WIDTH-1:0] wd_in
);

  // queue each write on the edge that the memory takes it
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      master_rows_pkg::row_write_t write;
      write.at_edge = bewick_cre_tb.edge_count;
      write.wide = WIDE;
      write.address = addr_in;
      write.data = 128'(wd_in);
      master_rows_pkg::writes.push_back(write);
    end
  end

endmodule

// Row checker

module master_rows_check (
  input wire clk
);

  localparam int TABLE_ROWS = 164;
  localparam int PHASE_MAX  = 64;
  localparam int JOB_MAX    = 64;
  localparam int ROWS_MAX   = PHASE_MAX * TABLE_ROWS;
  localparam int MARK_ROW   = 255;
  localparam int SLOTS      = 14;
  localparam int NEVER      = -1000000;

  logic [192:0] row_mem [0:ROWS_MAX-1];

  string file_name;
  bit    loaded = 0;
  bit    closing = 0;
  int    failures = 0;
  int    phase_rows [PHASE_MAX];
  int    job_source [JOB_MAX];
  int    job_rows   [JOB_MAX][2];
  int    live_edge = -1;
  int    last_job = -1;
  int    checked [2];
  int    marks = 0;
  int    skipped = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures > 1) return;
    $display("[%0d] MASTER ROWS FAIL: %s", bewick_cre_tb.edge_count, reason);
    if (!closing) $finish;
  endfunction

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // load the rows of the running case
  task automatic load_rows();
    int row_total = 0;
    int snapshots = 0;

    file_name = {"tests/cases/", bewick_cre_tb.test_name, ".rows"};
    if (!file_exists(file_name)) begin
      fail({"row file missing: ", file_name});
      return;
    end

    // Fill with marks first, so that a short or long file shows up.
    for (int index = 0; index < ROWS_MAX; index++) row_mem[index] = '1;
    $readmemh(file_name, row_mem);

    for (int p = 0; p < bewick_cre_tb.phase_count; p++) begin
      phase_rows[p] = -1;
      if (bewick_cre_tb.phase_snapshot[p]) begin
        phase_rows[p] = row_total;
        row_total += TABLE_ROWS;
        snapshots++;
      end
    end
    if (row_total > ROWS_MAX - 1) begin
      fail($sformatf("%s: %0d snapshots need more rows than the check holds", file_name, snapshots));
      return;
    end
    if (row_total == 0 || row_mem[row_total - 1] === '1) begin
      fail($sformatf("%s holds fewer than the %0d rows of its snapshots", file_name, row_total));
      return;
    end
    if (row_mem[row_total] !== '1) begin
      fail($sformatf("%s holds more than the %0d rows of its snapshots", file_name, row_total));
      return;
    end
    for (int index = 0; index < row_total; index++)
      if (row_mem[index][192] === 1'b0 && row_mem[index][191:0] !== '0) begin
        fail($sformatf("%s: line %0d is not written but holds a row", file_name, index + 2));
        return;
      end

    loaded = 1;
    $display("[%0d] master rows: case %s, %0d rows from %s, %0d for each snapshot",
             bewick_cre_tb.edge_count, bewick_cre_tb.test_name, row_total, file_name, TABLE_ROWS);
  endtask

  initial begin
    checked[0] = 0;
    checked[1] = 0;
    for (int j = 0; j < JOB_MAX; j++) begin
      job_source[j] = -1;
      job_rows[j][0] = 0;
      job_rows[j][1] = 0;
    end
    wait (bewick_cre_tb.bench_live);
    load_rows();
  end

  // Take the source beat of each snapshot as the bench opens it. The bench can open a
  // snapshot at the same edge as a first beat is taken, so sampling at the clock is too late.
  always @(bewick_cre_tb.jobs_started) begin
    int j = bewick_cre_tb.jobs_started - 1;
    if (j >= 0 && j < JOB_MAX) job_source[j] = bewick_cre_tb.job_src;
  end

  // Writes before the power-up reset has acted are not judged, as in the bench.
  always @(negedge clk)
    if (live_edge < 0 && bewick_cre_tb.bench_live && !bewick_cre_tb.powerup) live_edge = bewick_cre_tb.edge_count;

  // phase of the snapshot whose first beat was accepted last, at or before an edge
  function automatic int snapshot_at(int at_edge);
    for (int j = bewick_cre_tb.jobs_started - 1; j >= 0; j--)
      if (j < JOB_MAX && bewick_cre_tb.job_first_edge[j] != NEVER && bewick_cre_tb.job_first_edge[j] <= at_edge) return j;
    return -1;
  endfunction

  function automatic int phase_of(int j);
    for (int p = 0; p < bewick_cre_tb.phase_count; p++)
      if (bewick_cre_tb.phase_snapshot[p] && bewick_cre_tb.phase_cdf_start[p] == job_source[j]) return p;
    return -1;
  endfunction

  function automatic void row_written(master_rows_pkg::row_write_t write);
    int row = int'(write.address);
    string memory = write.wide ? "wide" : "narrow";
    int j, p;
    logic [192:0] entry;
    logic [191:0] expected;
    logic [191:0] seen;

    if (live_edge < 0 || write.at_edge < live_edge) begin
      skipped++;
      return;
    end

    // state mark
    if (row == MARK_ROW) begin
      if (write.wide ? write.data[127:72] != 0 : write.data[63:0] != 0)
        fail($sformatf("state mark written at edge %0d with bits above the state byte set in the %s memory (0x%032x)",
                       write.at_edge, memory, write.data));
      if (write.wide) marks++;
      return;
    end
    if (row >= TABLE_ROWS) begin
      fail($sformatf("master row %0d written at edge %0d, outside the tables and the state mark", row, write.at_edge));
      return;
    end

    j = snapshot_at(write.at_edge);
    if (j < 0) begin
      fail($sformatf("master row %0d written at edge %0d before any snapshot beat was accepted", row, write.at_edge));
      return;
    end
    p = phase_of(j);
    if (p < 0) begin
      fail($sformatf("snapshot %0d starts at snapshot beat %0d, which begins no phase of the case", j, job_source[j]));
      return;
    end
    if (!loaded) begin
      fail($sformatf("master row %0d written at edge %0d with no rows loaded", row, write.at_edge));
      return;
    end

    // report each snapshot as its first row arrives
    if (j != last_job) begin
      $display("[%0d] master rows: snapshot %0d (phase %0d) writing, %0d rows checked before it",
               write.at_edge, j, p, checked[1]);
      last_job = j;
    end

    entry = row_mem[phase_rows[p] + row];
    if (!entry[192]) begin
      fail($sformatf("master row %0d written at edge %0d, which the snapshot of phase %0d leaves as it was", row, write.at_edge, p));
      return;
    end

    // compare this memory's half of the row
    expected = entry[191:0];
    seen = expected;
    if (write.wide) seen[127:0] = write.data;
    else seen[191:128] = write.data[63:0];
    if (seen != expected) begin
      int slot = 0;
      while (slot < SLOTS && seen[13 * slot +: 13] == expected[13 * slot +: 13]) slot++;
      if (slot < SLOTS)
        fail($sformatf("master row %0d written at edge %0d: slot %0d holds 0x%04x in the %s memory, the model gives 0x%04x (snapshot %0d, phase %0d)",
                       row, write.at_edge, slot, seen[13 * slot +: 13], memory, expected[13 * slot +: 13], j, p));
      else
        fail($sformatf("master row %0d written at edge %0d: bits 191:182 hold 0x%03x, the model gives 0", row, write.at_edge, seen[191:182]));
      return;
    end
    checked[write.wide]++;
    job_rows[j][write.wide]++;
  endfunction

  // Judge a write one edge late, once the bench has booked the transfers of its edge.
  always @(posedge clk)
    while (master_rows_pkg::writes.size() > 0 && master_rows_pkg::writes[0].at_edge < bewick_cre_tb.edge_count)
      row_written(master_rows_pkg::writes.pop_front());

  // summary at the end of the run
  final begin
    closing = 1;
    while (master_rows_pkg::writes.size() > 0) row_written(master_rows_pkg::writes.pop_front());
    for (int j = 0; j < bewick_cre_tb.jobs_started && j < JOB_MAX; j++)
      if (job_rows[j][1] > 0 || job_rows[j][0] > 0)
        $display("[%0d] master rows: snapshot %0d (phase %0d), %0d rows as the model gives (%0d narrow halves)",
                 bewick_cre_tb.edge_count, j, phase_of(j), job_rows[j][1], job_rows[j][0]);
    $display("[%0d] master rows: %0d rows checked in the wide memory, %0d in the narrow one, %0d state marks, %0d writes during power-up left out",
             bewick_cre_tb.edge_count, checked[1], checked[0], marks, skipped);
    if (!loaded) fail({"no rows loaded for case ", bewick_cre_tb.test_name});
    else if (checked[1] == 0 || checked[0] == 0)
      fail("no master row write seen at the memory pins, so the master rows went unchecked");
    if (failures == 0) $display("MASTER ROWS PASS: %0d rows checked", checked[1]);
  end

endmodule

// The probes go on the memory models by module name, so they need no path through the design.
bind fakeram_256x128 master_rows_probe #(.WIDE(1'b1), .WIDTH(128)) master_rows_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in)
);

bind fakeram_256x64 master_rows_probe #(.WIDE(1'b0), .WIDTH(64)) master_rows_probe (
  .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in)
);

bind bewick_cre_tb master_rows_check master_rows_check (.clk(clk));
