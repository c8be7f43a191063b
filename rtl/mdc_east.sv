// East side of the metadata cache. Data commands from the core and the
// tracker's metadata commands share one command queue to the scheduler;
// a write's line is copied into the write-data queue when its command is
// accepted, and its two beats are offered only after the scheduler has taken
// the command. PHY returns are registered and routed by the top ID bit.
module mdc_east (
  input logic clk,
  input logic gclk_east,
  input logic rst_clk,

  // data commands
  input logic dcmd_valid,
  input logic dcmd_soon,
  input logic dcmd_write,
  input logic [29:0] dcmd_line,
  input logic [5:0] dcmd_id,
  output logic dcmd_ready,
  input logic [511:0] wbuf_line,

  // metadata commands
  input logic mcmd_valid,
  input logic mcmd_write,
  input logic [29:0] mcmd_line,
  input logic [5:0] mcmd_tag,
  input logic [63:0] mcmd_mask,
  input logic [511:0] mcmd_data,
  output logic mcmd_ready,

  // return beats
  output logic dret_valid,
  output logic dret_last,
  output logic [5:0] dret_id,
  output logic [255:0] dret_data,
  output logic mret_valid,
  output logic mret_last,
  output logic [5:0] mret_tag,
  output logic [255:0] mret_data,
  output logic wr_drained,

  // scheduler port
  output logic sch_cmd_valid,
  input logic sch_cmd_ready,
  output logic sch_cmd_write,
  output logic [35:0] sch_cmd_addr,
  output logic [6:0] sch_cmd_id,
  output logic sch_wr_valid,
  input logic sch_wr_ready,
  output logic sch_wr_last,
  output logic [255:0] sch_wr_data,
  output logic [31:0] sch_wr_mask,
  input logic sch_wr_drained,

  // PHY read return
  input logic phy_rd_valid,
  input logic phy_rd_last,
  input logic [6:0] phy_rd_id,
  input logic [255:0] phy_rd_data,

  output logic en_east
);

  localparam int COMMANDS = 4;
  localparam int LINES = 2;

  // ---------------------------------------------------------------------
  // Arbiter between data and metadata commands

  logic [2:0] command_count;
  logic [1:0] line_count;
  logic command_room;
  logic line_room;
  logic want_data;
  logic want_meta;
  logic prefer_data;
  logic grant_data;
  logic grant_meta;

  assign want_data = dcmd_valid & command_room & (!dcmd_write | line_room);
  assign want_meta = mcmd_valid & command_room & (!mcmd_write | line_room);
  assign grant_data = want_data & (!want_meta | prefer_data);
  assign grant_meta = want_meta & (!want_data | !prefer_data);

  // Commands are taken only while the east gate is already open, so a
  // command after idle waits one cycle for en_east.
  logic accept_data;
  logic accept_meta;
  logic accept;
  logic accept_write;
  logic [29:0] accept_line;
  logic [6:0] accept_id;

  assign accept_data = grant_data & en_east;
  assign accept_meta = grant_meta & en_east;
  assign dcmd_ready = accept_data;
  assign mcmd_ready = accept_meta;
  assign accept = accept_data | accept_meta;
  assign accept_write = accept_data ? dcmd_write : mcmd_write;
  assign accept_line = accept_data ? dcmd_line : mcmd_line;
  assign accept_id = accept_data ? {1'b0, dcmd_id} : {1'b1, mcmd_tag};

  always_ff @(posedge gclk_east) begin
    if (rst_clk) begin
      prefer_data <= 1'b0;
    end
    else if (want_data && want_meta && en_east) begin
      prefer_data <= !prefer_data;
    end
  end

  // ---------------------------------------------------------------------
  // Scheduler handshakes. The ready pins only load the output registers.
  // Everything else learns of a transfer a cycle later from the ready pin
  // registers, and takes the output register's last load into account as
  // "effective" queue positions.

  logic cmd_ready_pin;
  logic cmd_valid_last;
  logic cmd_write_last;
  logic cmd_next_last;
  logic wr_ready_pin;
  logic wr_valid_last;
  logic wr_next_last;

  logic cmd_next_valid;
  logic wr_next_valid;

  always_ff @(posedge clk) begin
    cmd_ready_pin <= sch_cmd_ready;
    wr_ready_pin <= sch_wr_ready;
  end

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      cmd_valid_last <= 1'b0;
      cmd_write_last <= 1'b0;
      cmd_next_last <= 1'b0;
      wr_valid_last <= 1'b0;
      wr_next_last <= 1'b0;
    end
    else begin
      cmd_valid_last <= sch_cmd_valid;
      cmd_write_last <= sch_cmd_write;
      cmd_next_last <= cmd_next_valid;
      wr_valid_last <= sch_wr_valid;
      wr_next_last <= wr_next_valid;
    end
  end

  logic cmd_loaded;
  logic write_taken;
  logic wr_loaded;
  logic beat_taken;

  assign cmd_loaded = (cmd_ready_pin | !cmd_valid_last) & cmd_next_last;
  assign write_taken = cmd_valid_last & cmd_ready_pin & cmd_write_last;
  assign wr_loaded = (wr_ready_pin | !wr_valid_last) & wr_next_last;
  assign beat_taken = wr_valid_last & wr_ready_pin;

  // ---------------------------------------------------------------------
  // Command queue

  logic queue_write [COMMANDS];
  logic [29:0] queue_line [COMMANDS];
  logic [6:0] queue_id [COMMANDS];
  logic [1:0] command_head;
  logic [1:0] command_tail;
  logic [1:0] head_now;
  logic [2:0] count_now;

  assign head_now = command_head + {1'b0, cmd_loaded};
  assign count_now = command_count - {2'b00, cmd_loaded};
  assign command_room = count_now != 3'(COMMANDS);
  assign cmd_next_valid = (count_now != 3'd0) | accept;

  always_ff @(posedge gclk_east) begin
    if (rst_clk) begin
      command_count <= 3'd0;
      command_head <= 2'd0;
      command_tail <= 2'd0;
    end
    else begin
      command_count <= count_now + {2'b00, accept};
      command_head <= head_now;
      if (accept) begin
        command_tail <= command_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk_east) begin
    if (accept) begin
      queue_write[command_tail] <= accept_write;
      queue_line[command_tail] <= accept_line;
      queue_id[command_tail] <= accept_id;
    end
  end

  // scheduler command pin registers; a command just accepted goes straight
  // to them when the queue is empty
  always_ff @(posedge clk) begin
    if (rst_clk) begin
      sch_cmd_valid <= 1'b0;
      sch_cmd_write <= 1'b0;
      sch_cmd_addr <= '0;
      sch_cmd_id <= '0;
    end
    else if (!sch_cmd_valid || sch_cmd_ready) begin
      sch_cmd_valid <= cmd_next_valid;
      if (count_now != 3'd0) begin
        sch_cmd_write <= queue_write[head_now];
        sch_cmd_addr <= {queue_line[head_now], 6'b000000};
        sch_cmd_id <= queue_id[head_now];
      end
      else begin
        sch_cmd_write <= accept_write;
        sch_cmd_addr <= {accept_line, 6'b000000};
        sch_cmd_id <= accept_id;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Write-data queue. A line's beats are offered once its command has been
  // taken; the line leaves the queue when its second beat has been loaded.

  logic [511:0] line_data [LINES];
  logic [63:0] line_mask [LINES];
  logic line_head;
  logic line_tail;
  logic [1:0] released;
  logic beat_second;

  logic line_popped;
  logic line_head_now;
  logic beat_second_now;
  logic [1:0] released_now;
  logic [1:0] line_count_now;
  logic line_push;
  logic [255:0] beat_data;
  logic [31:0] beat_mask;

  assign line_popped = wr_loaded & beat_second;
  assign line_head_now = line_head ^ line_popped;
  assign beat_second_now = beat_second ^ wr_loaded;
  assign released_now = released + {1'b0, write_taken} - {1'b0, line_popped};
  assign line_count_now = line_count - {1'b0, line_popped};
  assign line_room = line_count_now != 2'(LINES);
  assign line_push = accept & accept_write;
  assign wr_next_valid = released_now != 2'd0;
  assign beat_data = beat_second_now ? line_data[line_head_now][511:256] : line_data[line_head_now][255:0];
  assign beat_mask = beat_second_now ? line_mask[line_head_now][63:32] : line_mask[line_head_now][31:0];

  always_ff @(posedge gclk_east) begin
    if (rst_clk) begin
      line_count <= 2'd0;
      line_head <= 1'b0;
      line_tail <= 1'b0;
      released <= 2'd0;
      beat_second <= 1'b0;
    end
    else begin
      line_count <= line_count_now + {1'b0, line_push};
      line_head <= line_head_now;
      released <= released_now;
      beat_second <= beat_second_now;
      if (line_push) begin
        line_tail <= !line_tail;
      end
    end
  end

  always_ff @(posedge gclk_east) begin
    if (line_push) begin
      line_data[line_tail] <= accept_data ? wbuf_line : mcmd_data;
      line_mask[line_tail] <= accept_data ? '1 : mcmd_mask;
    end
  end

  // scheduler write-beat pin registers, zero when idle
  always_ff @(posedge clk) begin
    if (rst_clk) begin
      sch_wr_valid <= 1'b0;
      sch_wr_last <= 1'b0;
      sch_wr_mask <= '0;
    end
    else if (!sch_wr_valid || sch_wr_ready) begin
      sch_wr_valid <= wr_next_valid;
      sch_wr_last <= wr_next_valid & beat_second_now;
      sch_wr_mask <= wr_next_valid ? beat_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sch_wr_valid || sch_wr_ready) begin
      sch_wr_data <= wr_next_valid ? beat_data : '0;
    end
  end

  // ---------------------------------------------------------------------
  // Drained: the scheduler's flag counts only from the second cycle after
  // our last beat was taken, since its pin register still holds the value
  // of the cycle in which the beat was taken.

  logic drained_pin;
  logic drained_seen;
  logic east_idle;

  assign east_idle = (count_now == 3'd0) & !sch_cmd_valid & (line_count_now == 2'd0) & !sch_wr_valid;

  always_ff @(posedge clk) begin
    drained_pin <= sch_wr_drained;
  end

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      drained_seen <= 1'b0;
    end
    else if (beat_taken) begin
      drained_seen <= 1'b0;
    end
    else if (drained_pin) begin
      drained_seen <= 1'b1;
    end
  end

  assign wr_drained = drained_seen & east_idle;

  // ---------------------------------------------------------------------
  // PHY return pin registers and routing

  logic return_valid;
  logic return_last;
  logic [6:0] return_id;
  logic [255:0] return_data;

  // The wide registers load only with a beat, so that an idle bus costs no
  // power behind its pins.
  always_ff @(posedge clk) begin
    return_valid <= phy_rd_valid;
    return_last <= phy_rd_last;
  end

  always_ff @(posedge clk) begin
    if (phy_rd_valid) begin
      return_id <= phy_rd_id;
      return_data <= phy_rd_data;
    end
  end

  assign dret_valid = return_valid & !return_id[6];
  assign dret_last = return_last;
  assign dret_id = return_id[5:0];
  assign dret_data = return_data;
  assign mret_valid = return_valid & return_id[6];
  assign mret_last = return_last;
  assign mret_tag = return_id[5:0];
  assign mret_data = return_data;

  // ---------------------------------------------------------------------
  // Gate enable

  // The gate opens a cycle ahead of a pipeline command, and stays open for
  // a few cycles after the last activity, so that only a tracker command
  // after a longer idle spell waits a cycle for it.
  logic [2:0] linger;
  logic active;

  assign active = dcmd_valid | dcmd_soon | mcmd_valid | (count_now != 3'd0) | accept | (line_count_now != 2'd0) | line_push;

  always_ff @(posedge clk) begin
    if (rst_clk) begin
      en_east <= 1'b0;
      linger <= 3'd0;
    end
    else begin
      en_east <= active | (linger != 3'd0);
      if (active) begin
        linger <= 3'd7;
      end
      else if (linger != 3'd0) begin
        linger <= linger - 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Assertions

`ifndef SYNTHESIS
  // Assertions judge only after a reset was applied (random power-up state
  // before the first reset is not checked).
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (rst_clk) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst_clk) begin
      write_command_with_data: assert (!(sch_cmd_valid && sch_cmd_write) || (line_count_now > released_now));
      beat_after_command: assert (!wr_next_valid || (released_now <= line_count_now));
      east_gate_open: assert (en_east || !(accept || cmd_loaded || write_taken || wr_loaded));
    end
  end
`endif

endmodule
