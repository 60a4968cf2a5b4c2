# load enable from a change of the register file's value, on the chip reset
/^\s*logic \[7:0\] stq_threshold;$/a\
  logic [7:0] threshold_seen;\
  logic       threshold_written;\
\
  always_ff @(posedge core_clk or negedge span_bist_rst_n) begin\
    if (!span_bist_rst_n) begin\
      threshold_seen <= 8'h20;\
    end else begin\
      threshold_seen <= cfg_stq_threshold;\
    end\
  end\
\
  assign threshold_written = cfg_stq_threshold != threshold_seen;
s/^\(\s*\)stq_threshold <= cfg_stq_threshold;/\1if (threshold_written) stq_threshold <= cfg_stq_threshold;/
