# the clean fit engine with mutant 34's issue path beside it: its valid chain, operand selection, mac and q
import re
import sys

source, target = sys.argv[1:3]
src = open(source).read()
lines = src.split('\n')

start = lines.index('  always_comb begin', 719)
end = lines.index('  dpd_mac #(', start)
block = '\n'.join(lines[start:end]).rstrip()
assert block.startswith('  always_comb begin\n    mac_valid = 1\'b0;'), block[:80]

names = ['mac_valid', 'mac_first', 'mac_last', 'mac_negate', 'mac_a', 'mac_b', 'mac_preload', 'mac_shift',
         'mac_width', 'mac_dest', 'mac_index', 'mac_part', 'mac_flag']
shadow = block
for name in names:
    shadow = re.sub(r'\b%s\b' % name, name + '_m', shadow)
assert shadow.count('issued.valid') == 1
shadow = shadow.replace('issued.valid', 'issued_valid_m')
assert shadow.count('q_reg') == 1
shadow = re.sub(r'\bq_reg\b', 'q_reg_m', shadow)

extra = '''
  // mutant 34: delay_line[0].valid reads 1, so stages 1 to 3 hold 1 from their first edge after reset
  logic [3:1] valid_m;
  logic       issued_valid_m;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_m <= '0;
    end else begin
      valid_m <= {valid_m[2:1], 1'b1};
    end
  end

  assign issued_valid_m = valid_m[3];

  logic                mac_valid_m;
  logic                mac_first_m;
  logic                mac_last_m;
  logic                mac_negate_m;
  logic [23:0]         mac_a_m;
  logic [23:0]         mac_b_m;
  logic [55:0]         mac_preload_m;
  logic [4:0]          mac_shift_m;
  logic [1:0]          mac_width_m;
  logic [3:0]          mac_dest_m;
  logic [IW-1:0]       mac_index_m;
  logic                mac_part_m;
  logic                mac_flag_m;
  logic                result_valid_m;
  logic [31:0]         result_m;
  logic [IW+5:0]       result_tag_m;
  logic [3:0]          result_dest_m;
  logic [23:0]         q_reg_m;

''' + shadow + '''

  dpd_mac #(
    .TAG_WIDTH (IW + 6)
  ) u_mac_m (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (mac_valid_m),
    .in_first   (mac_first_m),
    .in_last    (mac_last_m),
    .in_negate  (mac_negate_m),
    .in_a       (mac_a_m),
    .in_b       (mac_b_m),
    .in_preload (mac_preload_m),
    .in_shift   (mac_shift_m),
    .in_width   (mac_width_m),
    .in_tag     ({mac_dest_m, mac_index_m, mac_part_m, mac_flag_m}),
    .out_valid  (result_valid_m),
    .out_result (result_m),
    .out_tag    (result_tag_m)
  );

  assign result_dest_m = result_valid_m ? result_tag_m[IW+5:IW+2] : D_NONE;

  logic q_clk_m;

  dpd_clock_gate u_cg_q_m (
    .clk         (root_clk),
    .enable      ((unit_enable && result_dest_m == D_Q) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (q_clk_m)
  );

  always_ff @(posedge q_clk_m or negedge rst_n) begin
    if (!rst_n) begin
      q_reg_m <= '0;
    end else begin
      q_reg_m <= result_m[23:0];
    end
  end
'''

# declarations first: the shadow goes in just before endmodule, after every declaration it reads
text = '\n'.join(lines)
text = text.replace('module dpd_fit_engine\n', 'module dpd_fit_engine_shadow\n', 1)
tail = text.rindex('endmodule')
text = text[:tail] + extra.lstrip('\n') + '\n' + text[tail:]
open(target, 'w').write(text)
