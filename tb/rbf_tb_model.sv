`timescale 1ns/1ps

package rbf_tb_model;

  import rbf_pkg::*;

  localparam int MAX_GROUPS = 8;
  localparam int LINE_WORDS = 256;

  typedef enum int {
    CHANGE_ENABLE,
    CHANGE_PHASE,
    CHANGE_WB_DELAY,
    CHANGE_ALIGN,
    CHANGE_COEF,
    CHANGE_SINCOS,
    CHANGE_REGISTER_RESET
  } change_kind_e;

  typedef struct {
    int slot;
    change_kind_e kind;
    int antenna;
    int index;
    logic [63:0] value;
  } change_t;

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint lane_i(logic [31:0] word);
    return longint'(signed'(word[15:0]));
  endfunction

  function automatic longint lane_q(logic [31:0] word);
    return longint'(signed'(word[31:16]));
  endfunction

  function automatic logic [31:0] pack_sample(longint i_value, longint q_value);
    logic [15:0] i_bits;
    logic [15:0] q_bits;
    i_bits = i_value[15:0];
    q_bits = q_value[15:0];
    return {q_bits, i_bits};
  endfunction

  function automatic int sample_key(int antenna, int group, int index);
    return ((antenna * MAX_GROUPS + group) << 16) | (index & 16'hFFFF);
  endfunction

  // bit-exact model of the four partitions and the output alignment, one slot a call
  class datapath_model;

    // tables and settings as the core side holds them
    logic [63:0] coef[ANTENNAS][128];
    logic [31:0] sincos[ANTENNAS][256];
    logic [7:0] enable[ANTENNAS];
    logic [15:0] phase_inc[ANTENNAS][MAX_GROUPS];
    int wb_delay[ANTENNAS];
    int align_delay;

    // slot state
    int slot;
    bit active[ANTENNAS][MAX_GROUPS];
    bit waiting[ANTENNAS][MAX_GROUPS];
    logic [31:0] history[ANTENNAS][MAX_GROUPS][TAPS];
    logic [15:0] theta[ANTENNAS][MAX_GROUPS];
    logic [15:0] start_index[ANTENNAS][MAX_GROUPS];
    logic [7:0] underflow[ANTENNAS];
    logic [31:0] samples[int];

    // register resets seen so far, and the count at which each sample was added
    int register_resets;
    int sample_epoch[int];

    // delay lines with their fill counters
    logic [31:0] wb_line[ANTENNAS][LINE_WORDS];
    int wb_fill[ANTENNAS];
    logic [127:0] align_line[LINE_WORDS];
    int align_fill;

    change_t pending[$];
    int changed_slot;
    string label;

    function new();
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int w = 0; w < 128; w++)
          coef[a][w] = '0;
        for (int i = 0; i < 256; i++)
          sincos[a][i] = '0;
      end
      label = "";
      changed_slot = -1;
      register_resets = 0;
      reset_registers(0);
      reset_core();
    endfunction

    function datapath_model clone();
      datapath_model copy;
      copy = new this;
      return copy;
    endfunction

    function void clear_group(int a, int g);
      int stale[$];
      active[a][g] = 1'b0;
      waiting[a][g] = 1'b0;
      theta[a][g] = '0;
      for (int k = 0; k < TAPS; k++)
        history[a][g][k] = '0;
      foreach (samples[key])
        if ((key >> 16) == a * MAX_GROUPS + g)
          stale.push_back(key);
      foreach (stale[i]) begin
        samples.delete(stale[i]);
        sample_epoch.delete(stale[i]);
      end
    endfunction

    function void reset_core();
      slot = 0;
      samples.delete();
      sample_epoch.delete();
      pending.delete();
      align_fill = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        wb_fill[a] = 0;
        underflow[a] = '0;
        for (int g = 0; g < MAX_GROUPS; g++) begin
          active[a][g] = 1'b0;
          theta[a][g] = '0;
          start_index[a][g] = '0;
          for (int k = 0; k < TAPS; k++)
            history[a][g][k] = '0;
          waiting[a][g] = enable[a][g];
        end
      end
    endfunction

    // A register reset empties the buffers of the samples sent before it. Samples sent after it,
    // for groups enabled again before the slot at which the model applies it, are kept.
    function void reset_registers(int epoch);
      int stale[$];
      align_delay = 0;
      align_fill = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        wb_delay[a] = 0;
        wb_fill[a] = 0;
        enable[a] = '0;
        for (int g = 0; g < MAX_GROUPS; g++) begin
          phase_inc[a][g] = '0;
          active[a][g] = 1'b0;
          waiting[a][g] = 1'b0;
          theta[a][g] = '0;
          for (int k = 0; k < TAPS; k++)
            history[a][g][k] = '0;
        end
      end
      foreach (samples[key])
        if (sample_epoch[key] < epoch)
          stale.push_back(key);
      foreach (stale[i]) begin
        samples.delete(stale[i]);
        sample_epoch.delete(stale[i]);
      end
    endfunction

    function void apply(change_t change);
      int a;
      a = change.antenna;
      case (change.kind)
        CHANGE_ENABLE: begin
          for (int g = 0; g < GROUPS; g++) begin
            // samples sent ahead of the start stay in the buffer
            if (change.value[g] && !enable[a][g]) begin
              active[a][g] = 1'b0;
              waiting[a][g] = 1'b1;
            end
            if (!change.value[g] && enable[a][g])
              clear_group(a, g);
          end
          enable[a] = change.value[7:0] & 8'((1 << GROUPS) - 1);
        end
        CHANGE_PHASE:
          phase_inc[a][change.index] = change.value[15:0];
        CHANGE_WB_DELAY: begin
          wb_delay[a] = int'(change.value[7:0]);
          wb_fill[a] = 0;
        end
        CHANGE_ALIGN: begin
          align_delay = int'(change.value[7:0]);
          align_fill = 0;
        end
        CHANGE_COEF:
          coef[a][change.index] = change.value;
        CHANGE_SINCOS:
          sincos[a][change.index] = change.value[31:0];
        CHANGE_REGISTER_RESET:
          reset_registers(int'(change.value));
        default: ;
      endcase
    endfunction

    function void schedule(change_t change);
      pending.push_back(change);
    endfunction

    function void add_sample(int a, int g, int index, logic [31:0] data);
      samples[sample_key(a, g, index)] = data;
      sample_epoch[sample_key(a, g, index)] = register_resets;
    endfunction

    function longint tap(int a, int k, int p);
      logic [63:0] word;
      word = coef[a][2 * p + k / 4];
      return longint'(signed'(word[16 * (k % 4) +: 16]));
    endfunction

    function logic [127:0] step(logic [127:0] wideband);
      logic [127:0] summed;
      logic [127:0] beat;
      int p;
      logic [15:0] n;
      change_t remaining[$];

      // changes due at this slot, in the order they were made
      foreach (pending[i]) begin
        if (pending[i].slot <= slot) begin
          apply(pending[i]);
          changed_slot = slot;
        end else
          remaining.push_back(pending[i]);
      end
      pending = remaining;

      p = slot % PHASES;
      n = 16'(slot / PHASES);

      for (int a = 0; a < ANTENNAS; a++) begin
        longint sum_i;
        longint sum_q;
        logic [31:0] delayed;
        int key;
        sum_i = 0;
        sum_q = 0;

        for (int g = 0; g < GROUPS; g++) begin
          // history load at the block start
          if (p == 0) begin
            if (waiting[a][g]) begin
              waiting[a][g] = 1'b0;
              active[a][g] = 1'b1;
              theta[a][g] = '0;
              start_index[a][g] = n;
              for (int k = 0; k < TAPS; k++)
                history[a][g][k] = '0;
            end
            if (active[a][g]) begin
              for (int k = TAPS - 1; k > 0; k--)
                history[a][g][k] = history[a][g][k - 1];
              key = sample_key(a, g, int'(n));
              if (samples.exists(key)) begin
                history[a][g][0] = samples[key];
                samples.delete(key);
              end else begin
                history[a][g][0] = '0;
                underflow[a][g] = 1'b1;
              end
            end
          end

          // filter and modulator
          if (active[a][g]) begin
            longint acc_i;
            longint acc_q;
            longint f_i;
            longint f_q;
            longint c;
            longint s;
            logic [31:0] word;
            acc_i = 0;
            acc_q = 0;
            for (int k = 0; k < TAPS; k++) begin
              acc_i += tap(a, k, p) * lane_i(history[a][g][k]);
              acc_q += tap(a, k, p) * lane_q(history[a][g][k]);
            end
            f_i = sat16((acc_i + 16384) >>> 15);
            f_q = sat16((acc_q + 16384) >>> 15);
            word = sincos[a][theta[a][g][15:8]];
            c = lane_i(word);
            s = lane_q(word);
            sum_i += f_i * c - f_q * s;
            sum_q += f_i * s + f_q * c;
            theta[a][g] = theta[a][g] + phase_inc[a][g];
          end
        end

        // wideband delay with its fill rule
        wb_line[a][slot % LINE_WORDS] = wideband[32 * a +: 32];
        if (wb_fill[a] < 1024)
          wb_fill[a]++;
        if (wb_fill[a] >= wb_delay[a] + 1)
          delayed = wb_line[a][(slot - wb_delay[a] + LINE_WORDS) % LINE_WORDS];
        else
          delayed = '0;

        summed[32 * a +: 32] = pack_sample(
            sat16(((lane_i(delayed) <<< 15) + sum_i + 16384) >>> 15),
            sat16(((lane_q(delayed) <<< 15) + sum_q + 16384) >>> 15));
      end

      // output alignment
      align_line[slot % LINE_WORDS] = summed;
      if (align_fill < 1024)
        align_fill++;
      if (align_fill >= align_delay + 1)
        beat = align_line[(slot - align_delay + LINE_WORDS) % LINE_WORDS];
      else
        beat = '0;

      slot++;
      return beat;
    endfunction

  endclass

endpackage
