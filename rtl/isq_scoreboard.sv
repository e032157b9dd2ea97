module isq_scoreboard
  import isq_pkg::*;
#(
  parameter int READS = 12,
  parameter int BOOKS = 6,
  parameter int WAITS = 6,
  parameter int READIES = 6,
  parameter int HITS = 2,
  parameter int ISSUES = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic [STAMP_W-1:0] now,

  // read ports, combinational from the registered state
  input  logic [READS-1:0][PREG_W-1:0] read_preg,
  output logic [READS-1:0] read_ready,
  output logic [READS-1:0] read_waiting,
  output logic [READS-1:0] read_spec,
  output logic [READS-1:0][STAMP_W-1:0] read_stamp,

  // bookings: new write cycle, not ready, not waiting
  input  logic [BOOKS-1:0] book_valid,
  input  logic [BOOKS-1:0][PREG_W-1:0] book_preg,
  input  logic [BOOKS-1:0][STAMP_W-1:0] book_stamp,
  input  logic [BOOKS-1:0] book_spec,

  // producers that entered replay and loads that missed
  input  logic [WAITS-1:0] wait_valid,
  input  logic [WAITS-1:0][PREG_W-1:0] wait_preg,

  // results due
  input  logic [READIES-1:0] ready_valid,
  input  logic [READIES-1:0][PREG_W-1:0] ready_preg,

  // load hits
  input  logic [HITS-1:0] hit_valid,
  input  logic [HITS-1:0][PREG_W-1:0] hit_preg,

  // operations on the issue port: latency 1 results and speculative
  // producers, both due from the d6 check of the previous cycle
  input  logic [ISSUES-1:0] issued_set,
  input  logic [ISSUES-1:0] issued_settle,
  input  logic [ISSUES-1:0][PREG_W-1:0] issued_preg,

  // fill notice with its write cycle
  input  logic fill_valid,
  input  logic [PREG_W-1:0] fill_preg,
  input  logic [STAMP_W-1:0] fill_stamp,

  output logic [NUM_PREGS-1:0] preg_ready,
  output logic pending_any
);

  // Register numbers are split into a group (upper bits) and a member (low
  // five bits). Every port decodes the two halves once, and a register is
  // selected by one group line and one member line.
  localparam int MEMBER_W = 5;
  localparam int MEMBERS = 2 ** MEMBER_W;
  localparam int GROUPS = (NUM_PREGS + MEMBERS - 1) / MEMBERS;
  localparam int GROUP_W = PREG_W - MEMBER_W;

  typedef struct packed {
    logic [GROUPS-1:0] group;
    logic [MEMBERS-1:0] member;
  } lines_t;

  // a register beyond NUM_PREGS selects no group line
  function automatic lines_t predecode(input logic valid, input logic [PREG_W-1:0] preg);
    lines_t lines;
    for (int g = 0; g < GROUPS; g++) begin
      lines.group[g] = valid && preg[PREG_W-1:MEMBER_W] == GROUP_W'(g) && preg < PREG_W'(NUM_PREGS);
    end
    for (int m = 0; m < MEMBERS; m++) begin
      lines.member[m] = preg[MEMBER_W-1:0] == MEMBER_W'(m);
    end
    return lines;
  endfunction

  function automatic logic selects(input lines_t lines, input int r);
    return lines.group[r / MEMBERS] && lines.member[r % MEMBERS];
  endfunction

  // per register: a stamp and a state; a pending register turns ready at the
  // end of cycle stamp - 2, the last moment for a dependent's D6 check
  logic [NUM_PREGS-1:0][STAMP_W-1:0] stamp;
  logic [NUM_PREGS-1:0] ready;
  logic [NUM_PREGS-1:0] waiting;
  logic [NUM_PREGS-1:0] spec;
  logic [NUM_PREGS-1:0] pending;

  logic [STAMP_W-1:0] due;
  logic fill_due_now;

  assign due = now + STAMP_W'(2);
  assign fill_due_now = fill_stamp == due;

  // event ports
  // A booking's valid bit comes late (it carries the flush compare), so it
  // joins after the register lines.
  lines_t [BOOKS-1:0] book_lines;
  lines_t [WAITS-1:0] wait_lines;
  lines_t [READIES-1:0] ready_lines;
  lines_t [HITS-1:0] hit_lines;
  lines_t [ISSUES-1:0] issued_lines;
  lines_t fill_lines;

  always_comb begin
    for (int k = 0; k < BOOKS; k++) begin
      book_lines[k] = predecode(1'b1, book_preg[k]);
    end
    for (int k = 0; k < WAITS; k++) begin
      wait_lines[k] = predecode(wait_valid[k], wait_preg[k]);
    end
    for (int k = 0; k < READIES; k++) begin
      ready_lines[k] = predecode(ready_valid[k], ready_preg[k]);
    end
    for (int k = 0; k < HITS; k++) begin
      hit_lines[k] = predecode(hit_valid[k], hit_preg[k]);
    end
    for (int k = 0; k < ISSUES; k++) begin
      issued_lines[k] = predecode(1'b1, issued_preg[k]);
    end
    fill_lines = predecode(fill_valid, fill_preg);
  end

  logic [NUM_PREGS-1:0] issued_ready;

  // a hit may come several cycles early, and a dependent booked on an older
  // stamp of a replayed load must still fail its check until the write
  // cycle, so a hit waits for stamp - 2 like a fill
  for (genvar r = 0; r < NUM_PREGS; r++) begin : g_reg
    logic [BOOKS-1:0] book_hot;
    logic booked;
    logic entered_wait;
    logic result_due;
    logic made_ready;
    logic load_hit;
    logic settled;
    logic filled;
    logic take_fill;
    logic [STAMP_W-1:0] stamp_next;
    logic low_due;
    logic due_now;

    always_comb begin
      entered_wait = 1'b0;
      result_due = 1'b0;
      load_hit = 1'b0;
      settled = 1'b0;
      for (int k = 0; k < BOOKS; k++) begin
        book_hot[k] = book_valid[k] && selects(book_lines[k], r);
      end
      for (int k = 0; k < WAITS; k++) begin
        entered_wait = entered_wait | selects(wait_lines[k], r);
      end
      for (int k = 0; k < READIES; k++) begin
        result_due = result_due | selects(ready_lines[k], r);
      end
      for (int k = 0; k < HITS; k++) begin
        load_hit = load_hit | selects(hit_lines[k], r);
      end
      issued_ready[r] = 1'b0;
      for (int k = 0; k < ISSUES; k++) begin
        issued_ready[r] = issued_ready[r] | (issued_set[k] & selects(issued_lines[k], r));
        settled = settled | (issued_settle[k] & selects(issued_lines[k], r));
      end
      // a result-due event comes up to six cycles after issue, when rename
      // may have given the register to a new producer that booked (new stamp)
      // or entered replay (waiting), so it counts only for its own write cycle
      made_ready = (result_due && due_now && !waiting[r]) | issued_ready[r];
      filled = selects(fill_lines, r);
    end

    assign booked = |book_hot;
    assign take_fill = filled && !booked && !entered_wait;

    // the pending compare uses the row bits only, the hit the whole stamp
    assign low_due = stamp[r][ROW_W-1:0] == due[ROW_W-1:0];
    assign due_now = low_due && stamp[r][STAMP_W-1] == due[STAMP_W-1];

    // bookings of one register never meet in a cycle, so the stamp is an
    // and-or of the ports, the fill and the held value
    always_comb begin
      stamp_next = take_fill ? fill_stamp : '0;
      stamp_next = stamp_next | (booked || take_fill ? '0 : stamp[r]);
      for (int k = 0; k < BOOKS; k++) begin
        stamp_next = stamp_next | (book_hot[k] ? book_stamp[k] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stamp[r] <= '0;
      end else begin
        stamp[r] <= stamp_next;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        ready[r] <= 1'b1;
        waiting[r] <= 1'b0;
        spec[r] <= 1'b0;
        pending[r] <= 1'b0;
      end else if (booked) begin
        ready[r] <= 1'b0;
        waiting[r] <= 1'b0;
        spec[r] <= |(book_hot & book_spec);
        pending[r] <= 1'b0;
      end else if (entered_wait) begin
        ready[r] <= 1'b0;
        waiting[r] <= 1'b1;
        spec[r] <= 1'b0;
        pending[r] <= 1'b0;
      end else if (filled) begin
        ready[r] <= fill_due_now;
        waiting[r] <= 1'b0;
        spec[r] <= 1'b0;
        pending[r] <= ~fill_due_now;
      end else if (load_hit) begin
        ready[r] <= due_now;
        spec[r] <= 1'b0;
        pending[r] <= ~due_now;
      end else if (made_ready || (pending[r] && low_due)) begin
        ready[r] <= 1'b1;
        waiting[r] <= 1'b0;
        spec[r] <= 1'b0;
        pending[r] <= 1'b0;
      end else if (settled) begin
        spec[r] <= 1'b0;
      end
    end

    // the issue port's events act a cycle late, which is exact only while
    // nothing else touches their register in that cycle
    always_comb begin
      if (!rst && (issued_ready[r] || settled)) begin
        assert (!(booked || entered_wait || filled || load_hit))
          else $error("an issued result meets another event of its register");
      end
    end
  end

  // reads
  // The three state bits read as a 2-bit code: ready, waiting, speculative
  // or neither, in that order of precedence. Each port selects a group with
  // its member lines and then the group with its group lines. A register
  // beyond NUM_PREGS selects no group and reads ready.
  localparam int ENTRY_W = STAMP_W + 2;

  logic [NUM_PREGS-1:0][ENTRY_W-1:0] entry;

  always_comb begin
    for (int r = 0; r < NUM_PREGS; r++) begin
      entry[r] = {ready[r] | waiting[r], ready[r] | (~waiting[r] & spec[r]), stamp[r]};
    end
  end

  always_comb begin
    for (int k = 0; k < READS; k++) begin
      lines_t lines;
      logic [GROUPS-1:0][ENTRY_W-1:0] part;
      logic [ENTRY_W-1:0] word;
      logic [1:0] code;
      logic issued_hit_ready;
      logic issued_hit;
      lines = predecode(1'b1, read_preg[k]);
      word = '0;
      for (int g = 0; g < GROUPS; g++) begin
        part[g] = '0;
        for (int m = 0; m < MEMBERS && MEMBERS * g + m < NUM_PREGS; m++) begin
          part[g] = part[g] | (entry[MEMBERS*g+m] & {ENTRY_W{lines.member[m]}});
        end
        word = word | (part[g] & {ENTRY_W{lines.group[g]}});
      end
      code = word[ENTRY_W-1:STAMP_W] | {2{~(|lines.group)}};

      // bypass of the issue port's events, which the state takes only at
      // the end of this cycle
      issued_hit_ready = 1'b0;
      issued_hit = 1'b0;
      for (int j = 0; j < ISSUES; j++) begin
        logic same;
        same = read_preg[k] == issued_preg[j];
        issued_hit_ready = issued_hit_ready | (same & issued_set[j]);
        issued_hit = issued_hit | (same & (issued_set[j] | issued_settle[j]));
      end

      read_ready[k] = (code[1] & code[0]) | issued_hit_ready;
      read_waiting[k] = code[1] & ~code[0] & ~issued_hit_ready;
      read_spec[k] = ~code[1] & code[0] & ~issued_hit;
      read_stamp[k] = word[STAMP_W-1:0];
    end
  end

  assign preg_ready = ready;
  assign pending_any = |pending;

  // checks
  always_comb begin
    for (int k = 0; k < BOOKS; k++) begin
      for (int m = k + 1; m < BOOKS; m++) begin
        if (!rst && book_valid[k] && book_valid[m]) begin
          assert (book_preg[k] != book_preg[m])
            else $error("two bookings of one register in a cycle");
        end
      end
    end
  end

endmodule
