// Reference model of the bonding receiver, as seen from its ports
package brx_ref_pkg;

  // what becomes of a fragment sent on a carrier
  typedef enum int {
    FATE_DELIVER,
    FATE_CRC,
    FATE_CUT,
    FATE_OUTLIER,
    FATE_HEAD,
    FATE_RESET,
    FATE_LOST,
    FATE_MAYBE_FULL,
    FATE_MAYBE
  } fate_t;

  // partition counters, in register order from 0x10
  localparam int P_FRAGMENTS = 0;
  localparam int P_CRC_ERRORS = 1;
  localparam int P_LENGTH_ERRORS = 2;
  localparam int P_CUT_SHORT = 3;
  localparam int P_OUTLIERS = 4;
  localparam int P_LINE_FULL = 5;
  localparam int P_LATE = 6;
  localparam int P_HEAD_DROPS = 7;
  localparam int P_RESET_DROPS = 8;
  localparam int P_COUNTERS = 9;

  // top counters, in register order from 0x00A
  localparam int T_FRAGMENTS = 0;
  localparam int T_PACKETS = 1;
  localparam int T_CYCLIC = 2;
  localparam int T_ABORTED = 3;
  localparam int T_DISCARDED = 4;
  localparam int T_MERGE_STALLS = 5;
  localparam int T_COUNTERS = 6;

  localparam longint UNBOUNDED = 64'h7FFF_FFFF_FFFF;

  function automatic bit [7:0] crc8(bit [55:0] bits);
    bit [7:0] crc = 8'h00;
    bit feedback;
    for (int i = 55; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [7:0] keep_mask(bit [2:0] last_bytes);
    return 8'hFF >> (3'd7 - last_bytes);
  endfunction

  function automatic bit [63:0] byte_mask(bit [7:0] keep);
    bit [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[8*i +: 8] = keep[i] ? 8'hFF : 8'h00;
    return mask;
  endfunction

  // Payload words carry the fragment number and word index in bytes 3:0, so
  // a word can be traced back to its fragment whenever those bytes are valid.
  function automatic bit [63:0] payload_word(int unsigned id, int word);
    bit [31:0] low;
    bit [31:0] high;
    low = {id[23:0], word[4:0], 3'b101};
    high = (id * 32'h9E37_79B1) ^ (word * 32'h85EB_CA77) ^ 32'h5A17_C3E9;
    return {high, low};
  endfunction

  function automatic bit tag_valid(bit [63:0] data);
    return data[2:0] == 3'b101;
  endfunction

  function automatic int unsigned tag_id(bit [63:0] data);
    return int'(data[31:8]);
  endfunction

  function automatic int tag_word(bit [63:0] data);
    return int'(data[7:3]);
  endfunction

  // signed 32-bit difference a - b
  function automatic int wrap_diff(bit [31:0] a, bit [31:0] b);
    return int'(a - b);
  endfunction

  typedef bit [16:0] beat_queue_t[$];

  class fragment;
    int unsigned id;
    int carrier;
    bit [31:0] ts = 0;
    int length;
    bit sop;
    bit eop;
    bit [2:0] last_bytes;
    bit [5:0] index;
    fate_t fate;

    // faults injected on the carrier port
    int crc_flip = -1;
    int cut_beats = -1;
    int extra_beats = 0;
    bit [31:0] ts_offset = 0;

    // sending
    bit ts_fixed = 0;
    bit stamp_at_start = 0;
    longint start_cycle = 0;
    longint sent_cycle = -1;
    bit survived = 0;
    string label = "";
    // placed behind every pending fragment, where the compare of stamps far
    // apart can not place it
    bit order_last = 0;

    function new(int unsigned id, int carrier, int length, bit sop, bit eop, bit [5:0] index,
                 bit [2:0] last_bytes, fate_t fate);
      this.id = id;
      this.carrier = carrier;
      this.length = length;
      this.sop = sop;
      this.eop = eop;
      this.index = index;
      this.last_bytes = last_bytes;
      this.fate = fate;
    endfunction

    function bit [31:0] header_ts();
      return ts + ts_offset;
    endfunction

    function bit [63:0] header();
      bit [63:0] word;
      word[63:32] = header_ts();
      word[31:27] = 5'(length - 1);
      word[26] = eop;
      word[25:23] = last_bytes;
      word[22] = sop;
      word[21:16] = index;
      word[15:8] = 8'h00;
      word[7:0] = crc8(word[63:8]);
      if (crc_flip >= 0)
        word[crc_flip] = ~word[crc_flip];
      return word;
    endfunction

    function bit [63:0] payload(int word);
      return payload_word(id, word);
    endfunction

    // beats as sent, frame bit in bit 16
    function beat_queue_t beats();
      beat_queue_t list;
      bit [63:0] word;
      int payload_beats;
      word = header();
      for (int b = 0; b < 4; b++)
        list.push_back({b == 0, word[63 - 16*b -: 16]});
      payload_beats = (cut_beats >= 0) ? cut_beats : 4 * length;
      for (int b = 0; b < payload_beats; b++) begin
        word = payload(b / 4);
        list.push_back({1'b0, word[63 - 16*(b % 4) -: 16]});
      end
      for (int b = 0; b < extra_beats; b++)
        list.push_back({1'b0, 16'hE000 ^ 16'(b * 16'h1357) ^ id[15:0]});
      return list;
    endfunction

    function int beat_count();
      return 4 + ((cut_beats >= 0) ? cut_beats : 4 * length) + extra_beats;
    endfunction

    function string describe();
      return $sformatf("fragment %0d%s (carrier %0d ts %08h len %0d %s%sidx %0d)", id,
                       label == "" ? "" : {" ", label}, carrier, ts, length, sop ? "sop " : "",
                       eop ? "eop " : "", index);
    endfunction
  endclass

  typedef struct {
    bit [63:0] data;
    bit [7:0] keep;
    bit last;
    bit abort;
    int unsigned id;
    int word;
  } expected_word_t;

  class brx_ref_model;
    fragment pending[$];
    expected_word_t expect_q[$];
    fragment by_id[int unsigned];

    // egress sequence state
    bit packet_open = 0;
    bit [5:0] next_index = 0;

    // expected counters as ranges
    longint part_low[4][P_COUNTERS];
    longint part_high[4][P_COUNTERS];
    longint top_low[T_COUNTERS];
    longint top_high[T_COUNTERS];

    int unsigned last_id = 0;
    int last_word = 0;
    bit last_abort = 0;
    int ambiguous = 0;

    // EGRESS_HELD as the egress port shows it: hold-offs count from
    // held_from, the access cycle of the last clearing write, and held_first
    // is the first one since then
    longint held_from = 0;
    longint held_first = -1;
    longint held_write_at = -1;

    function new();
      clear_counters();
    endfunction

    function void clear_counters();
      for (int n = 0; n < 4; n++)
        for (int c = 0; c < P_COUNTERS; c++) begin
          part_low[n][c] = 0;
          part_high[n][c] = 0;
        end
      for (int c = 0; c < T_COUNTERS; c++) begin
        top_low[c] = 0;
        top_high[c] = 0;
      end
      // stalls depend on the frame store and are judged by the test
      top_high[T_MERGE_STALLS] = UNBOUNDED;
    endfunction

    function void part_add(int n, int c, longint low, longint high);
      part_low[n][c] += low;
      part_high[n][c] = (part_high[n][c] >= UNBOUNDED || high >= UNBOUNDED) ? UNBOUNDED : part_high[n][c] + high;
    endfunction

    function void top_add(int c, longint low, longint high);
      top_low[c] += low;
      top_high[c] = (top_high[c] >= UNBOUNDED || high >= UNBOUNDED) ? UNBOUNDED : top_high[c] + high;
    endfunction

    function void part_unknown(int n, int c);
      part_high[n][c] = UNBOUNDED;
    endfunction

    function void part_set(int n, int c, longint value);
      part_low[n][c] = value;
      part_high[n][c] = value;
    endfunction

    function void top_set(int c, longint value);
      top_low[c] = value;
      top_high[c] = value;
    endfunction

    // merge order: timestamp order under wrap, ties to the lower carrier
    function bit goes_first(fragment a, fragment b);
      int d = wrap_diff(a.ts, b.ts);
      if (d != 0)
        return d < 0;
      return a.carrier < b.carrier;
    endfunction

    // release rule
    function bit due(bit [31:0] tb_time, bit [31:0] ts, bit [31:0] target);
      return wrap_diff(tb_time - ts, target) >= 0;
    endfunction

    function int release_wait(bit [31:0] tb_time, bit [31:0] ts, bit [31:0] target);
      return wrap_diff(ts + target, tb_time);
    endfunction

    function bit head_drop(bit [31:0] tb_time, bit [31:0] ts, bit [31:0] target, bit [31:0] limit);
      return release_wait(tb_time, ts, target) > int'(limit);
    endfunction

    // automatic target from the carriers' delay maxima: the wrapped maximum
    // plus GUARD, and where an enabled carrier has no dly_valid at least the
    // wrapped minimum plus HOLD_SPAN plus GUARD
    function bit [31:0] auto_target(bit [3:0] enable, bit [3:0] valid, bit [31:0] dly_max[4],
                                    bit [31:0] guard, bit [31:0] hold_span, bit [31:0] previous,
                                    bit previous_valid, output bit target_valid);
      bit [3:0] live = enable & valid;
      bit [31:0] reference;
      int highest;
      int lowest;
      int first = -1;
      bit [31:0] target;
      bit [31:0] held;
      if (live == 0) begin
        target_valid = previous_valid;
        return previous;
      end
      for (int n = 3; n >= 0; n--)
        if (live[n])
          first = n;
      reference = dly_max[first];
      highest = 0;
      lowest = 0;
      for (int n = 0; n < 4; n++)
        if (live[n]) begin
          if (wrap_diff(dly_max[n], reference) > highest)
            highest = wrap_diff(dly_max[n], reference);
          if (wrap_diff(dly_max[n], reference) < lowest)
            lowest = wrap_diff(dly_max[n], reference);
        end
      target = reference + highest + guard;
      if ((enable & ~valid) != 0) begin
        held = reference + lowest + hold_span + guard;
        if (wrap_diff(held, target) > 0)
          target = held;
      end
      target_valid = 1;
      return target;
    endfunction

    // a fragment starts on its carrier
    function void register(fragment f);
      by_id[f.id] = f;
      case (f.fate)
        FATE_DELIVER: part_add(f.carrier, P_FRAGMENTS, 1, 1);
        FATE_CRC: part_add(f.carrier, P_CRC_ERRORS, 1, 1);
        FATE_CUT: part_add(f.carrier, P_CUT_SHORT, 1, 1);
        FATE_OUTLIER: part_add(f.carrier, P_OUTLIERS, 1, 1);
        FATE_HEAD: begin
          part_add(f.carrier, P_FRAGMENTS, 1, 1);
          part_add(f.carrier, P_HEAD_DROPS, 1, 1);
        end
        FATE_RESET: part_add(f.carrier, P_RESET_DROPS, 1, 1);
        default: ;
      endcase
      if (f.extra_beats > 0 && (f.fate == FATE_DELIVER || f.fate == FATE_HEAD))
        part_add(f.carrier, P_LENGTH_ERRORS, 1, 1);
      if (f.fate == FATE_DELIVER || f.fate == FATE_MAYBE || f.fate == FATE_MAYBE_FULL)
        insert_pending(f);
    endfunction

    // inverse of register, before a fragment's fate is changed
    function void unregister(fragment f);
      case (f.fate)
        FATE_DELIVER: part_add(f.carrier, P_FRAGMENTS, -1, -1);
        FATE_CRC: part_add(f.carrier, P_CRC_ERRORS, -1, -1);
        FATE_CUT: part_add(f.carrier, P_CUT_SHORT, -1, -1);
        FATE_OUTLIER: part_add(f.carrier, P_OUTLIERS, -1, -1);
        FATE_HEAD: begin
          part_add(f.carrier, P_FRAGMENTS, -1, -1);
          part_add(f.carrier, P_HEAD_DROPS, -1, -1);
        end
        FATE_RESET: part_add(f.carrier, P_RESET_DROPS, -1, -1);
        default: ;
      endcase
      if (f.extra_beats > 0 && (f.fate == FATE_DELIVER || f.fate == FATE_HEAD))
        part_add(f.carrier, P_LENGTH_ERRORS, -1, -1);
      for (int i = 0; i < pending.size(); i++)
        if (pending[i] == f) begin
          pending.delete(i);
          break;
        end
    endfunction

    function void change_fate(fragment f, fate_t fate);
      unregister(f);
      f.fate = fate;
      register(f);
    endfunction

    function void insert_pending(fragment f);
      int i = pending.size();
      if (f.order_last) begin
        pending.push_back(f);
        return;
      end
      while (i > 0 && goes_first(f, pending[i - 1]))
        i--;
      pending.insert(i, f);
    endfunction

    // egress sequence rule for one fragment reaching egress
    function void rule(fragment f, bit open_in, bit [5:0] next_in, output bit abort, output bit send,
                       output bit open_out, output bit [5:0] next_out);
      bit first = f.sop && f.index == 0;
      abort = 0;
      send = 0;
      if (open_in) begin
        if (!f.sop && f.index == next_in)
          send = 1;
        else begin
          abort = 1;
          send = first;
        end
      end else
        send = first;
      if (send) begin
        open_out = !f.eop;
        next_out = f.index + 6'd1;
      end else begin
        open_out = 0;
        next_out = 0;
      end
    endfunction

    function void emit(fragment f);
      bit abort;
      bit send;
      bit open_out;
      bit [5:0] next_out;
      expected_word_t e;
      rule(f, packet_open, next_index, abort, send, open_out, next_out);
      f.survived = 1;
      top_add(T_FRAGMENTS, 1, 1);
      if (f.fate == FATE_MAYBE_FULL || f.fate == FATE_MAYBE)
        part_add(f.carrier, P_FRAGMENTS, 1, 1);
      if (abort) begin
        e.data = 0;
        e.keep = 0;
        e.last = 1;
        e.abort = 1;
        e.id = f.id;
        e.word = -1;
        expect_q.push_back(e);
        top_add(T_ABORTED, 1, 1);
      end
      if (send) begin
        for (int w = 0; w < f.length; w++) begin
          e.data = f.payload(w);
          e.last = f.eop && w == f.length - 1;
          e.keep = e.last ? keep_mask(f.last_bytes) : 8'hFF;
          e.abort = 0;
          e.id = f.id;
          e.word = w;
          expect_q.push_back(e);
        end
        if (f.eop)
          top_add(T_PACKETS, 1, 1);
      end else
        top_add(T_DISCARDED, 1, 1);
      packet_open = open_out;
      next_index = next_out;
    endfunction

    function void lose(fragment f);
      if (f.fate == FATE_MAYBE_FULL)
        part_add(f.carrier, P_LINE_FULL, 1, 1);
      if (f.fate == FATE_MAYBE)
        part_add(f.carrier, P_RESET_DROPS, 0, 1);
    endfunction

    // A fragment that may be lost is judged by the word seen next: it
    // survived when that word is its own first payload word.
    function string resolve_maybe(fragment f, bit [63:0] data, bit have_data);
      bit abort;
      bit send;
      bit open_out;
      bit [5:0] next_out;
      rule(f, packet_open, next_index, abort, send, open_out, next_out);
      if (abort) begin
        ambiguous++;
        emit(f);
        return $sformatf("bench: %s may be lost inside an open packet", f.describe());
      end
      if (!send) begin
        // its loss is not visible: allow both outcomes in the counters
        top_add(T_FRAGMENTS, 0, 1);
        top_add(T_DISCARDED, 0, 1);
        if (f.fate == FATE_MAYBE_FULL) begin
          part_add(f.carrier, P_FRAGMENTS, 0, 1);
          part_add(f.carrier, P_LINE_FULL, 0, 1);
        end else begin
          part_add(f.carrier, P_FRAGMENTS, 0, 1);
          part_add(f.carrier, P_RESET_DROPS, 0, 1);
        end
        return "";
      end
      if (have_data && tag_valid(data) && tag_id(data) == f.id && tag_word(data) == 0)
        emit(f);
      else
        lose(f);
      return "";
    endfunction

    // make sure an expected word is queued for the word just seen
    function string fill(bit [63:0] data, bit have_data);
      fragment f;
      string message;
      while (expect_q.size() == 0) begin
        if (pending.size() == 0)
          return "";
        f = pending.pop_front();
        if (f.fate == FATE_DELIVER)
          emit(f);
        else begin
          message = resolve_maybe(f, data, have_data);
          if (message != "")
            return message;
        end
      end
      return "";
    endfunction

    function string who(bit [63:0] data);
      if (tag_valid(data) && by_id.exists(tag_id(data)))
        return $sformatf("word %0d of %s", tag_word(data), by_id[tag_id(data)].describe());
      return "no known fragment";
    endfunction

    // one word taken from egress; returns an error text or ""
    function string observe(bit [63:0] data, bit [7:0] keep, bit last);
      expected_word_t e;
      bit [63:0] mask;
      string message;
      message = fill(data, 1);
      if (message != "")
        return message;
      if (expect_q.size() == 0)
        return $sformatf("unexpected word %016h keep %02h last %0d (%s)", data, keep, last, who(data));
      e = expect_q.pop_front();
      last_id = e.id;
      last_word = e.word;
      last_abort = e.abort;
      if (e.abort) begin
        if (!(last && keep == 0 && data == 0))
          return $sformatf("expected the abort word before %s, seen %016h keep %02h last %0d (%s)",
                           by_id[e.id].describe(), data, keep, last, who(data));
        return "";
      end
      mask = last ? byte_mask(keep) : 64'hFFFF_FFFF_FFFF_FFFF;
      if (keep != e.keep || last != e.last || (data & mask) != (e.data & mask))
        return $sformatf("expected word %0d of %s (%016h keep %02h last %0d), seen %016h keep %02h last %0d (%s)",
                         e.word, by_id[e.id].describe(), e.data, e.keep, e.last, data, keep, last,
                         who(data));
      return "";
    endfunction

    // count of fragments still owed by egress
    function int owed();
      int count = expect_q.size();
      foreach (pending[i])
        if (pending[i].fate == FATE_DELIVER)
          count++;
      return count;
    endfunction

    function int maybe_pending();
      int count = 0;
      foreach (pending[i])
        if (pending[i].fate != FATE_DELIVER)
          count++;
      return count;
    endfunction

    // at the end of a phase, fragments that may be lost and were not seen are lost
    function void settle();
      fragment f;
      while (pending.size() > 0 && pending[0].fate != FATE_DELIVER && expect_q.size() == 0) begin
        f = pending.pop_front();
        void'(resolve_maybe(f, 64'h0, 0));
      end
    endfunction

    function string missing();
      if (expect_q.size() > 0)
        return $sformatf("word %0d of %s never left egress", expect_q[0].word, by_id[expect_q[0].id].describe());
      foreach (pending[i])
        if (pending[i].fate == FATE_DELIVER)
          return $sformatf("%s never left egress", pending[i].describe());
      return "";
    endfunction

    // a core reset loses everything in the core and clears every counter
    function void core_reset();
      pending.delete();
      expect_q.delete();
      packet_open = 0;
      next_index = 0;
      clear_counters();
      held_from = 0;
      held_first = -1;
      held_write_at = -1;
    endfunction

    // one core cycle at the egress port
    function void egress_cycle(longint at, bit valid, bit ready);
      if (held_write_at >= 0 && at >= held_write_at) begin
        held_from = held_write_at;
        held_first = -1;
        held_write_at = -1;
      end
      if (valid && !ready && held_first < 0 && at >= held_from)
        held_first = at;
    endfunction

    // A write to EGRESS_HELD clears it in its access cycle, and a hold-off
    // in that same cycle sets it again.
    function void held_write(longint access);
      held_write_at = access;
    endfunction

    // a read returns the flag as it stands at the start of its access cycle
    function bit held_at(longint access);
      return held_first >= 0 && held_first < access;
    endfunction

    function bit part_ok(int n, int c, bit [31:0] value);
      return value >= part_low[n][c] && value <= part_high[n][c];
    endfunction

    function bit top_ok(int c, bit [31:0] value);
      return value >= top_low[c] && value <= top_high[c];
    endfunction

    function string range_text(longint low, longint high);
      if (high >= UNBOUNDED)
        return $sformatf("at least %0d", low);
      if (low == high)
        return $sformatf("%0d", low);
      return $sformatf("%0d to %0d", low, high);
    endfunction
  endclass

endpackage
