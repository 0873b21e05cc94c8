// Expression unit testbench: plays the model's vectors through one unit and checks every contribution.
module expr_bench;
  import desc_pkg::*;

  logic                     clk = 1'b0;
  logic                     reset;
  logic [47:0][31:0]        desc_words;
  desc_t                    desc;
  logic                     in_valid;
  logic                     in_ready;
  logic [63:0]              in_key;
  logic [COLUMNS-1:0][71:0] in_column;
  logic                     in_end;
  logic                     out_valid;
  logic                     out_ready;
  logic [63:0]              out_key;
  logic [1:0][8:0]          out_index;
  logic [SLOTS-1:0][71:0]   out_contribution;
  logic [SLOTS-1:0]         out_mark;
  logic                     out_end;

  assign desc = desc_decode(desc_words);

  expr_unit dut (
    .clk             (clk),
    .reset           (reset),
    .desc            (desc),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_key          (in_key),
    .in_column       (in_column),
    .in_end          (in_end),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_key         (out_key),
    .out_index       (out_index),
    .out_contribution(out_contribution),
    .out_mark        (out_mark),
    .out_end         (out_end)
  );

  always #5 clk = !clk;

  typedef struct {
    logic [63:0]            key;
    logic [1:0][8:0]        index;
    logic                   is_end;
    logic [SLOTS-1:0][71:0] value;
    logic [SLOTS-1:0]       mark;
    longint unsigned        taken;                // cycle the row was accepted
    int                     line;
  } expected_t;

  expected_t       expected [$];
  longint unsigned cycle;
  int              errors;
  int              stall_percent;
  logic            full_rate;                    // no gaps and no stalls in this group
  string           group_name;
  longint unsigned checked;
  longint unsigned ends_checked;
  longint unsigned rows_lost;
  longint unsigned latency_min;
  longint unsigned latency_max;
  longint unsigned rate_misses;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d (%s): %s", cycle, group_name, message);
  endfunction

  // OUTPUT STALLS
  always @(posedge clk) begin
    #1;
    out_ready = ($urandom % 100) >= stall_percent;
  end

  // OUTPUT CHECKS
  // A stalled output must hold until it is taken, and neither port may
  // transfer while the unit is in reset.
  logic                   held_valid;
  logic [63:0]            held_key;
  logic [1:0][8:0]        held_index;
  logic [SLOTS-1:0][71:0] held_value;
  logic [SLOTS-1:0]       held_mark;
  logic                   held_end;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (reset) begin
      if (in_ready || out_valid) fail($sformatf("in_ready %0d, out_valid %0d in reset", in_ready, out_valid));
    end else begin
      if (held_valid && (!out_valid || out_key != held_key || out_index != held_index || out_contribution != held_value
                         || out_mark != held_mark || out_end != held_end))
        fail("a stalled output changed before it was taken");

      if (full_rate && in_valid && !in_ready) rate_misses++;

      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("output with key %016h and no row in flight", out_key));
        end else begin
          expected_t want;
          want = expected.pop_front();
          if (want.is_end || out_end) begin
            if (!want.is_end || !out_end)
              fail($sformatf("out_end %0d where the end marker was %0sexpected (vector line %0d)", out_end,
                             want.is_end ? "" : "not ", want.line));
            ends_checked++;
          end else begin
            if (out_key != want.key)
              fail($sformatf("key %016h, expected %016h (vector line %0d)", out_key, want.key, want.line));
            for (int b = 0; b < 2; b++)
              if (out_index[b] != want.index[b])
                fail($sformatf("bank %0d index %03h, expected %03h for key %016h (vector line %0d)", b,
                               out_index[b], want.index[b], want.key, want.line));
            for (int t = 0; t < SLOTS; t++)
              if (out_contribution[t] != want.value[t] || out_mark[t] != want.mark[t])
                fail($sformatf("slot %0d is %018h mark %0d, expected %018h mark %0d (vector line %0d)", t,
                               out_contribution[t], out_mark[t], want.value[t], want.mark[t], want.line));
            checked++;
          end
          if (cycle - want.taken < latency_min) latency_min = cycle - want.taken;
          if (cycle - want.taken > latency_max) latency_max = cycle - want.taken;
        end
      end
    end

    held_valid <= !reset && out_valid && !out_ready;
    held_key   <= out_key;
    held_index <= out_index;
    held_value <= out_contribution;
    held_mark  <= out_mark;
    held_end   <= out_end;
  end

  // INPUT
  int              gap_percent;
  logic            gap_skip;                     // offer the next row at once
  longint unsigned timeout_cycles;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Inputs carry random values while no row is offered, which the unit must ignore.
  task automatic idle_inputs();
    in_valid = 1'b0;
    in_end   = 1'($urandom);
    in_key   = {$urandom, $urandom};
    for (int j = 0; j < COLUMNS; j++) in_column[j] = {8'($urandom), $urandom, $urandom};
  endtask

  task automatic offer(input expected_t item, input logic [COLUMNS-1:0][71:0] columns);
    longint unsigned waited;
    while (!gap_skip && ($urandom % 100) < gap_percent) begin
      idle_inputs();
      step();
    end
    gap_skip  = 1'b0;
    in_valid  = 1'b1;
    in_key    = item.key;
    in_column = columns;
    in_end   = item.is_end;
    waited   = 0;
    forever begin
      @(posedge clk);
      if (in_ready) break;
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("row of vector line %0d not accepted for %0d cycles", item.line, waited));
        $fatal(1);
      end
    end
    item.taken = cycle;
    expected.push_back(item);
    #1;
    idle_inputs();
  endtask

  task automatic drain();
    longint unsigned waited;
    idle_inputs();
    waited = 0;
    while (expected.size() != 0 && waited <= timeout_cycles) begin
      step();
      waited++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d rows still in flight %0d cycles after the last one went in", expected.size(), waited));
      expected.delete();
    end
  endtask

  // VECTORS
  int    vector_file;
  string line;
  string command;
  int    line_number;
  int    fields;
  int    groups;
  int    resets;

  initial begin
    string       vector_name;
    int          seed;
    logic [71:0] column_value [COLUMNS];
    logic [71:0] slot_value [SLOTS];
    logic [7:0]  marks;
    logic [8:0]  index [2];
    logic [COLUMNS-1:0][71:0] columns;
    int          count;
    expected_t   item;

    if (!$value$plusargs("vectors=%s", vector_name)) vector_name = "tests/cases/expr/vectors.txt";
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 2000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    vector_file = $fopen(vector_name, "r");
    if (vector_file == 0) begin
      $display("ERROR: cannot open %s", vector_name);
      $fatal(1);
    end

    cycle = 0; errors = 0; checked = 0; ends_checked = 0; rows_lost = 0; rate_misses = 0;
    latency_min = '1; latency_max = 0; groups = 0; resets = 0; line_number = 0;
    stall_percent = 0; gap_percent = 0; gap_skip = 1'b0; full_rate = 1'b0; group_name = "start";
    desc_words = '0;
    reset = 1'b1;
    idle_inputs();
    repeat (4) step();
    reset = 1'b0;

    while (!$feof(vector_file)) begin
      if ($fgets(line, vector_file) == 0) break;
      line_number++;
      fields = $sscanf(line, "%s", command);
      if (fields < 1 || command[0] == "#") continue;

      case (command)
        "group": begin
          drain();
          fields = $sscanf(line, "group %s", group_name);
          groups++;
        end
        // The descriptor is quasi-static, so it changes only with the unit empty
        // and rows follow after a settling time.
        "desc": begin
          logic [31:0] words [48];
          fields = $sscanf(line, "desc %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                           words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                           words[8], words[9], words[10], words[11], words[12], words[13], words[14], words[15],
                           words[16], words[17], words[18], words[19], words[20], words[21], words[22], words[23],
                           words[24], words[25], words[26], words[27], words[28], words[29], words[30], words[31],
                           words[32], words[33], words[34], words[35], words[36], words[37], words[38], words[39],
                           words[40], words[41], words[42], words[43], words[44], words[45], words[46], words[47]);
          if (fields != 48) begin
            $display("ERROR: bad desc line %0d", line_number);
            $fatal(1);
          end
          drain();
          for (int w = 0; w < 48; w++) desc_words[w] = words[w];
          repeat (32) step();
        end
        "mode": begin
          fields = $sscanf(line, "mode %d %d", gap_percent, stall_percent);
          full_rate = gap_percent == 0 && stall_percent == 0;
        end
        "row": begin
          fields = $sscanf(line, "row %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", item.key,
                           column_value[0], column_value[1], column_value[2], column_value[3], column_value[4],
                           column_value[5], slot_value[0], slot_value[1], slot_value[2], slot_value[3],
                           slot_value[4], slot_value[5], marks, index[0], index[1]);
          if (fields != 16) begin
            $display("ERROR: bad row line %0d", line_number);
            $fatal(1);
          end
          item.is_end = 1'b0;
          item.line   = line_number;
          for (int t = 0; t < SLOTS; t++) item.value[t] = slot_value[t];
          item.mark = marks[SLOTS-1:0];
          for (int b = 0; b < 2; b++) item.index[b] = index[b];
          for (int j = 0; j < COLUMNS; j++) columns[j] = column_value[j];
          offer(item, columns);
        end
        "end": begin
          item.is_end = 1'b1;
          item.line   = line_number;
          item.key    = {$urandom, $urandom};
          item.value  = '0;
          item.mark   = '0;
          item.index  = '0;
          for (int j = 0; j < COLUMNS; j++) columns[j] = {8'($urandom), $urandom, $urandom};
          offer(item, columns);
        end
        // Reset with rows in flight. Their outputs are lost, and the next row is
        // offered in the first cycle after the reset ends.
        "reset": begin
          fields = $sscanf(line, "reset %d", count);
          reset = 1'b1;
          rows_lost += expected.size();
          expected.delete();
          in_valid = 1'b1;
          repeat (count) step();
          reset = 1'b0;
          gap_skip = 1'b1;
          resets++;
        end
        default: begin
          $display("ERROR: unknown command %s on line %0d", command, line_number);
          $fatal(1);
        end
      endcase
    end

    drain();
    stall_percent = 0;
    repeat (64) step();

    if (rate_misses != 0) fail($sformatf("in_ready low in %0d cycles of full-rate groups", rate_misses));
    if (checked == 0) fail("no row was checked");
    $display("groups %0d, rows checked %0d, end markers %0d, resets %0d with %0d rows in flight, latency %0d to %0d cycles, %0d cycles",
             groups, checked, ends_checked, resets, rows_lost, latency_min, latency_max, cycle);
    if (errors != 0) begin
      $display("EXPR BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("EXPR BENCH PASS");
    $finish;
  end

endmodule
