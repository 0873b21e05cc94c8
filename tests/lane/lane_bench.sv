// Lane testbench: plays a command file into one lane and logs every record it sends.
module lane_bench;
  import desc_pkg::*;

  logic                    clk = 1'b0;
  logic                    reset;
  logic [47:0][31:0]       desc_words;
  desc_t                   desc;
  logic                    clear_start;
  logic                    clear_done;
  logic                    in_valid;
  logic                    in_ready;
  logic [63:0]             in_key;
  logic [1:0][8:0]         in_index;
  logic [SLOTS-1:0][71:0]  in_contribution;
  logic [SLOTS-1:0]        in_mark;
  logic                    in_end;
  logic                    flushed;
  logic                    rec_valid;
  logic                    rec_ready;
  logic [35:0]             rec_word;
  logic                    rec_last;

  assign desc = desc_decode(desc_words);

  lane dut (
    .clk            (clk),
    .reset          (reset),
    .desc           (desc),
    .clear_start    (clear_start),
    .clear_done     (clear_done),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_key         (in_key),
    .in_index       (in_index),
    .in_contribution(in_contribution),
    .in_mark        (in_mark),
    .in_end         (in_end),
    .flushed        (flushed),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_word       (rec_word),
    .rec_last       (rec_last)
  );

  always #5 clk = !clk;

  // RECORD SINK
  // By default the sink takes a record as a burst of 14 words, and starts
  // one when its token bucket holds a whole record: the bucket gains 1,000
  // units a cycle, a record costs record_cost units and the bucket holds at
  // most bucket_depth records. A cost of zero takes every word at once.
  // With ready_percent below 100 each word is instead taken with that
  // probability.
  longint unsigned cycle;
  longint unsigned record_cost;
  longint unsigned bucket_depth;
  longint unsigned tokens;
  logic            in_record;
  int              ready_percent;
  int              record_file;
  logic [13:0][35:0] record_words;
  int              word_count;
  longint unsigned records_sent;
  longint unsigned record_waits;

  logic            random_permit;

  assign rec_ready = ready_percent < 100 ? random_permit : in_record || tokens >= record_cost;

  // A reset drops a record that was only partly taken, as the eviction
  // FIFO's write side does.
  always @(posedge clk) begin
    longint unsigned next_tokens;

    cycle <= cycle + 1;
    random_permit <= ($urandom % 100) < ready_percent;
    next_tokens = tokens;
    if (next_tokens < record_cost * bucket_depth) next_tokens = next_tokens + 1000;
    if (rec_valid && !rec_ready) record_waits <= record_waits + 1;

    if (reset) begin
      word_count = 0;
      in_record <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      if (word_count == 0) begin
        in_record <= 1'b1;
        next_tokens = next_tokens - record_cost;
      end
      record_words[word_count] = rec_word;
      if (rec_last != (word_count == 13)) begin
        $display("ERROR cycle %0d: rec_last %0d on word %0d", cycle, rec_last, word_count);
        $finish;
      end
      if (rec_last) begin
        $fwrite(record_file, "record");
        for (int w = 0; w < 14; w++) $fwrite(record_file, " %09h", record_words[w]);
        $fwrite(record_file, "\n");
        word_count = 0;
        in_record <= 1'b0;
        records_sent <= records_sent + 1;
      end else begin
        word_count = word_count + 1;
      end
    end
    tokens <= next_tokens;
  end

  // CHECKS
  // Inputs must not be accepted in reset or during a clear, and a record
  // word must not be offered in reset.
  always @(posedge clk) begin
    if (reset && (in_ready || rec_valid)) begin
      $display("ERROR cycle %0d: port live in reset", cycle);
      $finish;
    end
    if (!clear_done && in_ready) begin
      $display("ERROR cycle %0d: update accepted during a clear", cycle);
      $finish;
    end
  end

  // COMMANDS
  int              command_file;
  string           line;
  string           command;
  int              fields;
  int              count;
  longint unsigned first_update;
  longint unsigned last_update;
  longint unsigned end_cycle;
  longint unsigned updates;
  longint unsigned stalls;
  longint unsigned timeout_cycles;
  logic [63:0]     key;
  logic [71:0]     value [SLOTS];
  logic [7:0]      marks;
  logic [8:0]      index [2];

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic offer(input logic is_end);
    longint unsigned waited;
    in_valid = 1'b1;
    in_end   = is_end;
    waited   = 0;
    forever begin
      @(posedge clk);
      if (in_ready) break;
      stalls = stalls + 1;
      waited = waited + 1;
      if (waited > timeout_cycles) begin
        $display("ERROR cycle %0d: input not accepted for %0d cycles", cycle, waited);
        $finish;
      end
    end
    if (!is_end) begin
      if (updates == 0) first_update = cycle;
      last_update = cycle;
      updates = updates + 1;
    end else begin
      end_cycle = cycle;
    end
    #1;
    in_valid = 1'b0;
    in_end   = 1'b0;
  endtask

  task automatic wait_for(input string what);
    longint unsigned waited;
    waited = 0;
    while (what == "clear" ? !clear_done : !flushed) begin
      step();
      waited = waited + 1;
      if (waited > timeout_cycles) begin
        $display("ERROR cycle %0d: no %s after %0d cycles", cycle, what, waited);
        $finish;
      end
    end
  endtask

  initial begin
    string command_name;
    string record_name;
    int    seed;

    if (!$value$plusargs("commands=%s", command_name)) command_name = "commands.txt";
    if (!$value$plusargs("records=%s", record_name)) record_name = "records.txt";
    if (!$value$plusargs("record_cost=%d", record_cost)) record_cost = 0;
    if (!$value$plusargs("bucket_depth=%d", bucket_depth)) bucket_depth = 2;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) timeout_cycles = 10_000_000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    command_file = $fopen(command_name, "r");
    record_file  = $fopen(record_name, "w");
    if (command_file == 0 || record_file == 0) begin
      $display("ERROR: cannot open %s or %s", command_name, record_name);
      $finish;
    end

    cycle = 0; tokens = 0; random_permit = 1'b0; in_record = 1'b0; word_count = 0; records_sent = 0; record_waits = 0;
    updates = 0; stalls = 0; first_update = 0; last_update = 0; end_cycle = 0;
    desc_words = '0;
    reset = 1'b1; clear_start = 1'b0; in_valid = 1'b0; in_end = 1'b0;
    in_key = '0; in_index = '0; in_contribution = '0; in_mark = '0;
    repeat (4) step();
    reset = 1'b0;

    while (!$feof(command_file)) begin
      if ($fgets(line, command_file) == 0) break;
      fields = $sscanf(line, "%s", command);
      if (fields < 1) continue;

      case (command)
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
            $display("ERROR: bad desc line");
            $finish;
          end
          for (int w = 0; w < 48; w++) desc_words[w] = words[w];
          repeat (2) step();
        end
        "clear": begin
          clear_start = 1'b1;
          step();
          clear_start = 1'b0;
          wait_for("clear");
        end
        "reset": begin
          fields = $sscanf(line, "reset %d", count);
          reset = 1'b1;
          repeat (count) step();
          reset = 1'b0;
          $fwrite(record_file, "reset %0d\n", cycle);
        end
        "update": begin
          fields = $sscanf(line, "update %h %h %h %h %h %h %h %h %h %h", key, value[0], value[1], value[2],
                           value[3], value[4], value[5], marks, index[0], index[1]);
          if (fields != 10) begin
            $display("ERROR: bad update line: %s", line);
            $finish;
          end
          in_key = key;
          for (int b = 0; b < 2; b++) in_index[b] = index[b];
          for (int t = 0; t < SLOTS; t++) in_contribution[t] = value[t];
          in_mark = marks[SLOTS-1:0];
          offer(1'b0);
        end
        "idle": begin
          fields = $sscanf(line, "idle %d", count);
          repeat (count) step();
        end
        "end": begin
          offer(1'b1);
          wait_for("flush");
          $fwrite(record_file, "flushed %0d\n", cycle);
        end
        default: begin
          $display("ERROR: unknown command %s", command);
          $finish;
        end
      endcase
    end

    repeat (20) step();
    $fwrite(record_file, "stats cycles=%0d updates=%0d first=%0d last=%0d end=%0d stalls=%0d records=%0d record_waits=%0d\n",
            cycle, updates, first_update, last_update, end_cycle, stalls, records_sent, record_waits);
    $fclose(record_file);
    $display("DONE cycles=%0d updates=%0d records=%0d", cycle, updates, records_sent);
    $finish;
  end

endmodule
