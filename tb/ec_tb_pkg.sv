`timescale 1ns/1ps

package ec_tb_pkg;

  import ec_pkg::*;

  localparam int PORTS = 4;
  localparam int TONE_RING = 4096;

  // three-valued state of a port or of the engine over time
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int MAYBE = 2;
  localparam int ID_VALUE = 32'h5EC4_0100;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_UPDATE = 12'h008;
  localparam logic [11:0] REG_DELTA = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_ENGINE_UPDATES = 12'h060;
  localparam logic [11:0] REG_ENGINE_REQ_DROP = 12'h064;

  function automatic logic [11:0] port_reg(int port, int field);
    return 12'h020 + 12'(16 * port) + 12'(4 * field);
  endfunction

  // exact integer helpers
  function automatic longint rnd(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint rsh(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic longint sat(longint value, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint sfield(logic [383:0] word, int lsb, int width);
    logic [63:0] bits;
    bits = 64'(word >> lsb);
    bits = bits << (64 - width);
    return longint'($signed(bits)) >>> (64 - width);
  endfunction

  // field access
  function automatic longint ref_i(logic [95:0] x, int j);
    return sfield(384'(x), 24 * j, 12);
  endfunction

  function automatic longint ref_q(logic [95:0] x, int j);
    return sfield(384'(x), 24 * j + 12, 12);
  endfunction

  function automatic longint tone_i(logic [47:0] y);
    return sfield(384'(y), 0, 24);
  endfunction

  function automatic longint tone_q(logic [47:0] y);
    return sfield(384'(y), 24, 24);
  endfunction

  function automatic logic [47:0] tone_word(longint value_i, longint value_q);
    return {value_q[23:0], value_i[23:0]};
  endfunction

  function automatic longint coef_i(logic [127:0] w, int j);
    return sfield(384'(w), 32 * j, 16);
  endfunction

  function automatic longint coef_q(logic [127:0] w, int j);
    return sfield(384'(w), 32 * j + 16, 16);
  endfunction

  function automatic longint gain_i(logic [191:0] k, int j);
    return sfield(384'(k), 48 * j, 24);
  endfunction

  function automatic longint gain_q(logic [191:0] k, int j);
    return sfield(384'(k), 48 * j + 24, 24);
  endfunction

  // cancel
  function automatic logic [47:0] cancel(logic [47:0] y, logic [95:0] x, logic [127:0] w);
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int j = 0; j < 4; j++) begin
      acc_i += coef_i(w, j) * ref_i(x, j) - coef_q(w, j) * ref_q(x, j);
      acc_q += coef_i(w, j) * ref_q(x, j) + coef_q(w, j) * ref_i(x, j);
    end
    return tone_word(sat(tone_i(y) - rnd(acc_i, COEF_FRAC), 24),
                     sat(tone_q(y) - rnd(acc_q, COEF_FRAC), 24));
  endfunction

  // coefficient update, w += conj(k) e
  function automatic logic [127:0] coef_update(logic [127:0] w, logic [191:0] k, logic [47:0] e);
    logic [127:0] result;
    longint re_i;
    longint re_q;
    longint new_i;
    longint new_q;
    result = '0;
    for (int j = 0; j < 4; j++) begin
      re_i = gain_i(k, j) * tone_i(e) + gain_q(k, j) * tone_q(e);
      re_q = gain_i(k, j) * tone_q(e) - gain_q(k, j) * tone_i(e);
      new_i = sat(coef_i(w, j) + rnd(re_i, 33 - COEF_FRAC), COEF_WIDTH);
      new_q = sat(coef_q(w, j) + rnd(re_q, 33 - COEF_FRAC), COEF_WIDTH);
      result[32 * j +: 16] = new_i[15:0];
      result[32 * j + 16 +: 16] = new_q[15:0];
    end
    return result;
  endfunction

  // covariance layout: P00 P11 P22 P33, then re and im of P01 P02 P03 P12 P13 P23
  function automatic int cov_slot(int row, int col);
    int pair;
    pair = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        if (a == row && b == col) return 4 + 2 * pair;
        pair++;
      end
    end
    return -1;
  endfunction

  function automatic logic [383:0] cov_init(longint delta);
    logic [383:0] cov;
    cov = '0;
    for (int j = 0; j < 4; j++) begin
      cov[24 * j +: 24] = delta[23:0];
    end
    return cov;
  endfunction

  // one RLS step of the engine on P(s) with the update reference x
  function automatic void engine_step(input logic [383:0] cov, input logic [95:0] x,
                                      input int lambda_shift, input longint delta,
                                      output logic [383:0] cov_next, output logic [191:0] gain);
    longint p_re [4][4];
    longint p_im [4][4];
    longint pi_i [4];
    longint pi_q [4];
    longint k_i [4];
    longint k_q [4];
    longint m_re [4][4];
    longint m_im [4][4];
    longint xi [4];
    longint xq [4];
    logic hold [4];
    longint sum_i;
    longint sum_q;
    longint acc;
    longint lam;
    longint alpha;
    longint recip;
    longint t_i;
    longint t_q;
    longint value;
    int slot;

    for (int j = 0; j < 4; j++) begin
      xi[j] = ref_i(x, j);
      xq[j] = ref_q(x, j);
      p_re[j][j] = sfield(cov, 24 * j, 24);
      p_im[j][j] = 0;
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        slot = cov_slot(a, b);
        p_re[a][b] = sfield(cov, 24 * slot, 24);
        p_im[a][b] = sfield(cov, 24 * (slot + 1), 24);
        p_re[b][a] = p_re[a][b];
        p_im[b][a] = -p_im[a][b];
      end
    end

    // pi = P x
    for (int i = 0; i < 4; i++) begin
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j < 4; j++) begin
        sum_i += p_re[i][j] * xi[j] - p_im[i][j] * xq[j];
        sum_q += p_re[i][j] * xq[j] + p_im[i][j] * xi[j];
      end
      pi_i[i] = sat(rnd(sum_i, 14), 24);
      pi_q[i] = sat(rnd(sum_q, 14), 24);
    end

    // alpha and its reciprocal
    acc = 0;
    for (int i = 0; i < 4; i++) begin
      acc += xi[i] * pi_i[i] + xq[i] * pi_q[i];
    end
    lam = (64'sd1 <<< 18) - (64'sd1 <<< (18 - lambda_shift));
    alpha = lam + rnd(acc, 13);
    if (alpha < lam) alpha = lam;
    if (alpha > (64'sd1 <<< 24) - 1) alpha = (64'sd1 <<< 24) - 1;
    recip = (64'sd1 <<< 40) / alpha;

    // gain
    gain = '0;
    for (int i = 0; i < 4; i++) begin
      k_i[i] = sat(rnd(recip * pi_i[i], 20), 24);
      k_q[i] = sat(rnd(recip * pi_q[i], 20), 24);
      gain[48 * i +: 24] = k_i[i][23:0];
      gain[48 * i + 24 +: 24] = k_q[i][23:0];
    end

    // P - k pi^H
    for (int i = 0; i < 4; i++) begin
      for (int j = i; j < 4; j++) begin
        t_i = k_i[i] * pi_i[j] + k_q[i] * pi_q[j];
        t_q = k_q[i] * pi_i[j] - k_i[i] * pi_q[j];
        m_re[i][j] = p_re[i][j] - rnd(t_i, 19);
        m_im[i][j] = (i == j) ? 0 : p_im[i][j] - rnd(t_q, 19);
      end
    end

    // division by lambda with the hold rule
    for (int j = 0; j < 4; j++) begin
      hold[j] = (m_re[j][j] + rsh(m_re[j][j], lambda_shift)) > delta;
    end
    cov_next = '0;
    for (int j = 0; j < 4; j++) begin
      value = hold[j] ? m_re[j][j] : m_re[j][j] + rsh(m_re[j][j], lambda_shift);
      if (value < 0) value = 0;
      if (value > delta) value = delta;
      cov_next[24 * j +: 24] = value[23:0];
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        slot = cov_slot(a, b);
        if (hold[a] || hold[b]) begin
          value = sat(m_re[a][b], 24);
          cov_next[24 * slot +: 24] = value[23:0];
          value = sat(m_im[a][b], 24);
          cov_next[24 * (slot + 1) +: 24] = value[23:0];
        end else begin
          value = sat(m_re[a][b] + rsh(m_re[a][b], lambda_shift), 24);
          cov_next[24 * slot +: 24] = value[23:0];
          value = sat(m_im[a][b] + rsh(m_im[a][b], lambda_shift), 24);
          cov_next[24 * (slot + 1) +: 24] = value[23:0];
        end
      end
    end
  endfunction

  // stimulus hash
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [31:0] hash3(logic [31:0] seed, logic [31:0] a, logic [31:0] b);
    return mix(mix(mix(seed) ^ a) ^ (b * 32'h9e3779b9));
  endfunction

endpackage
