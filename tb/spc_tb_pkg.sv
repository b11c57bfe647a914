// Canceller reference model
`timescale 1ns/1ps

package spc_tb_pkg;

  localparam int ENGINE_COUNT = 4;
  localparam int MAX_ENGINES = 8;
  localparam int PATHS = 4;
  localparam int BINS = 128;
  localparam longint MASK40 = (64'sd1 <<< 40) - 1;

  typedef struct {
    bit     enable;
    longint freq;
    int     kp;
    int     ki;
    int     mu;
  } engine_setting_t;

  typedef struct {
    longint write_edge;
    int     engine;
    int     path;
    int     bin_a;
    int     bin_b;
    int     a_i;
    int     a_q;
    int     b_i;
    int     b_q;
  } bank_write_t;

  function automatic engine_setting_t decode_table_word(logic [63:0] word);
    engine_setting_t setting;
    setting.freq = longint'(word[39:0]);
    setting.kp = int'(word[44:40]);
    setting.ki = int'(word[49:45]);
    setting.mu = int'(word[53:50]);
    setting.enable = word[54];
    return setting;
  endfunction

  function automatic int saturate32(longint value);
    if (value > 64'sd2147483647) return 32'sh7fffffff;
    if (value < -64'sd2147483648) return 32'sh80000000;
    return int'(value);
  endfunction

  // Summing stage for one component: round 4x - sum(y) back to an integer and clamp
  function automatic int residual(int x, int y_sum);
    int s;
    int r;
    s = 4 * x - y_sum;
    r = (s + 2) >>> 2;
    if (r > 32767) r = 32767;
    if (r < -32767) r = -32767;
    return r;
  endfunction

  function automatic int coarse(int value);
    return value >>> 14;
  endfunction

  class canceller_model;
    int     engines = ENGINE_COUNT;
    engine_setting_t setting[MAX_ENGINES];
    longint phase[MAX_ENGINES];
    longint integral[MAX_ENGINES];
    longint correction[MAX_ENGINES][4];
    int     bin_i[MAX_ENGINES][PATHS][BINS];
    int     bin_q[MAX_ENGINES][PATHS][BINS];
    bank_write_t pending[$];
    longint group_number;

    // state of the group being processed
    bit     slot_active[PATHS][MAX_ENGINES];
    int     slot_bin[PATHS][MAX_ENGINES];
    int     slot_weight[PATHS][MAX_ENGINES];
    int     slot_d_i[PATHS][MAX_ENGINES];
    int     slot_d_q[PATHS][MAX_ENGINES];
    int     y_sum_i[PATHS];
    int     y_sum_q[PATHS];
    longint slot_read[PATHS];

    // bins touched by non-void predictions, for the sweep coverage
    bit     visited[MAX_ENGINES][PATHS][BINS];
    bit     visited_wrap_nonzero[MAX_ENGINES][PATHS];

    function new();
      foreach (visited[e, p, b]) visited[e][p][b] = 0;
      foreach (visited_wrap_nonzero[e, p]) visited_wrap_nonzero[e][p] = 0;
      foreach (slot_active[p, e]) begin
        slot_active[p][e] = 0;
        slot_bin[p][e] = 0;
        slot_weight[p][e] = 0;
        slot_d_i[p][e] = 0;
        slot_d_q[p][e] = 0;
      end
      foreach (y_sum_i[p]) begin
        y_sum_i[p] = 0;
        y_sum_q[p] = 0;
        slot_read[p] = 0;
      end
      reset();
    endfunction

    function void clear_templates();
      foreach (bin_i[e, p, b]) begin
        bin_i[e][p][b] = 0;
        bin_q[e][p][b] = 0;
      end
    endfunction

    function void reset();
      for (int e = 0; e < MAX_ENGINES; e++) begin
        setting[e] = '{enable: 0, freq: 0, kp: 0, ki: 0, mu: 0};
        phase[e] = 0;
        integral[e] = 0;
        for (int k = 0; k < 4; k++) correction[e][k] = 0;
      end
      clear_templates();
      pending.delete();
      group_number = 0;
    endfunction

    // Apply every bank write at or before an edge to the committed templates
    function void commit_writes(longint limit);
      while (pending.size() > 0 && pending[0].write_edge <= limit) begin
        bank_write_t w = pending.pop_front();
        bin_i[w.engine][w.path][w.bin_a] = w.a_i;
        bin_q[w.engine][w.path][w.bin_a] = w.a_q;
        bin_i[w.engine][w.path][w.bin_b] = w.b_i;
        bin_q[w.engine][w.path][w.bin_b] = w.b_q;
      end
    endfunction

    // Drop the write-backs of reads that turned out to be void
    function void discard_writes_after(longint limit);
      for (int k = pending.size() - 1; k >= 0; k--) if (pending[k].write_edge > limit) pending.delete(k);
    endfunction

    // Take a new mode at its switch edge; returns 0 if a write was still in flight after it
    function bit switch_mode(engine_setting_t next[MAX_ENGINES], longint switch_edge);
      bit clean = 1;
      foreach (pending[k]) if (pending[k].write_edge > switch_edge) clean = 0;
      commit_writes(64'h7fffffffffffffff);
      clear_templates();
      for (int e = 0; e < engines; e++) begin
        setting[e] = next[e];
        phase[e] = next[e].freq & MASK40;
        integral[e] = 0;
        for (int k = 0; k < 4; k++) correction[e][k] = 0;
      end
      return clean;
    endfunction

    // Predictions of one group
    // A void sample updates nothing. A blank one also predicts 0, while a void read at S-4 or earlier keeps its
    // prediction because it has already left the engine.
    function void predict(longint start_edge, bit [3:0] valid_mask, bit [3:0] void_mask, bit [3:0] blank_mask);
      for (int p = 0; p < PATHS; p++) begin
        y_sum_i[p] = 0;
        y_sum_q[p] = 0;
        slot_read[p] = start_edge + p;
        for (int e = 0; e < engines; e++) slot_active[p][e] = 0;
        if (!valid_mask[p]) continue;
        commit_writes(slot_read[p]);
        for (int e = 0; e < engines; e++) begin
          int b, w, a_i, a_q, b_i, b_q, d_i, d_q, y_i, y_q;
          if (!setting[e].enable || blank_mask[p]) continue;
          b = int'((phase[e] >> 33) & 127);
          w = int'((phase[e] >> 24) & 511);
          a_i = bin_i[e][p][b];
          a_q = bin_q[e][p][b];
          b_i = bin_i[e][p][(b + 1) % BINS];
          b_q = bin_q[e][p][(b + 1) % BINS];
          d_i = coarse(b_i) - coarse(a_i);
          d_q = coarse(b_q) - coarse(a_q);
          y_i = coarse(a_i) + ((d_i * w) >>> 9);
          y_q = coarse(a_q) + ((d_q * w) >>> 9);
          slot_active[p][e] = !void_mask[p];
          slot_bin[p][e] = b;
          slot_weight[p][e] = w;
          slot_d_i[p][e] = d_i;
          slot_d_q[p][e] = d_q;
          y_sum_i[p] += y_i;
          y_sum_q[p] += y_q;
          visited[e][p][b] = 1;
          if (b == BINS - 1 && (b_i != 0 || b_q != 0)) visited_wrap_nonzero[e][p] = 1;
        end
      end
    endfunction

    // Newest value of a bin, after every write that is still in flight
    function void newest(int e, int p, int b, output int value_i, output int value_q);
      value_i = bin_i[e][p][b];
      value_q = bin_q[e][p][b];
      foreach (pending[k]) begin
        if (pending[k].engine != e || pending[k].path != p) continue;
        if (pending[k].bin_a == b) begin
          value_i = pending[k].a_i;
          value_q = pending[k].a_q;
        end
        if (pending[k].bin_b == b) begin
          value_i = pending[k].b_i;
          value_q = pending[k].b_q;
        end
      end
    endfunction

    // Updates, phase detector and NCO step of the group, with the identified inputs
    function void update(bit [3:0] valid_mask, int x_i[PATHS], int x_q[PATHS],
                         output int e_i[PATHS], output int e_q[PATHS]);
      longint group_error[MAX_ENGINES];
      for (int e = 0; e < engines; e++) group_error[e] = 0;

      for (int p = 0; p < PATHS; p++) begin
        e_i[p] = 0;
        e_q[p] = 0;
        if (!valid_mask[p]) continue;
        e_i[p] = residual(x_i[p], y_sum_i[p]);
        e_q[p] = residual(x_q[p], y_sum_q[p]);
        for (int e = 0; e < engines; e++) begin
          int b, c, w, base_a_i, base_a_q, base_b_i, base_b_q;
          longint delta_a_i, delta_a_q, delta_b_i, delta_b_q;
          bank_write_t write;
          if (!slot_active[p][e]) continue;
          b = slot_bin[p][e];
          c = (b + 1) % BINS;
          w = slot_weight[p][e];
          newest(e, p, b, base_a_i, base_a_q);
          newest(e, p, c, base_b_i, base_b_q);
          delta_a_i = (longint'(e_i[p]) * (512 - w) * 128) >>> setting[e].mu;
          delta_a_q = (longint'(e_q[p]) * (512 - w) * 128) >>> setting[e].mu;
          delta_b_i = (longint'(e_i[p]) * w * 128) >>> setting[e].mu;
          delta_b_q = (longint'(e_q[p]) * w * 128) >>> setting[e].mu;
          write.write_edge = slot_read[p] + 11;
          write.engine = e;
          write.path = p;
          write.bin_a = b;
          write.bin_b = c;
          write.a_i = saturate32(longint'(base_a_i) + delta_a_i);
          write.a_q = saturate32(longint'(base_a_q) + delta_a_q);
          write.b_i = saturate32(longint'(base_b_i) + delta_b_i);
          write.b_q = saturate32(longint'(base_b_q) + delta_b_q);
          pending.push_back(write);
          group_error[e] += longint'(e_i[p]) * slot_d_i[p][e] + longint'(e_q[p]) * slot_d_q[p][e];
        end
      end

      // Loop filter and NCO step, with the correction four groups late
      for (int e = 0; e < engines; e++) begin
        longint error38, c_now;
        int slot;
        error38 = (group_error[e] <<< 26) >>> 26;
        integral[e] = (integral[e] + (error38 >>> setting[e].ki)) & MASK40;
        c_now = ((error38 >>> setting[e].kp) + integral[e]) & MASK40;
        slot = int'(group_number % 4);
        correction[e][slot] = c_now;
        phase[e] = (phase[e] + setting[e].freq + correction[e][(slot + 1) % 4]) & MASK40;
      end
      group_number++;
    endfunction
  endclass

  // Port checks of the buffer memories and the engine clock gates
  bit       port_checks_armed = 0;
  bit [7:0] gate_closed = '0;
  real      buffer_reset_time [4] = '{default: -1.0};
  int       port_errors = 0;
  int       buffer_checkers = 0;
  int       gate_checkers = 0;
  longint   buffer_reads [4] = '{default: 0};
  longint   gate_checks [MAX_ENGINES] = '{default: 0};

  function automatic void port_fail(string message);
    port_errors++;
    if (port_errors <= 10) $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // Index in brackets after a generate name in an instance path, -1 if absent
  function automatic int instance_index(string path, string name);
    for (int k = 0; k + name.len() < path.len(); k++) begin
      int value = 0;
      int digits = 0;
      if (path.substr(k, k + name.len() - 1) != name) continue;
      for (int j = k + name.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
        value = value * 10 + int'(path[j] - "0");
        digits++;
      end
      if (digits > 0) return value;
    end
    return -1;
  endfunction

endpackage
