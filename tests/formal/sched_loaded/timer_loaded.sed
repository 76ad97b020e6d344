# ==========================================================================
# timer_loaded.sed : slot timer's loaded flag at 1, a real difference
# ==========================================================================
s/^          if (loaded) begin$/          if (1'b1) begin/
