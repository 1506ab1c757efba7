# Clock limits below any real tree

set skew_limit 5.0
set insertion_limit(core_clk) 100.0
set insertion_limit(cfg_clk) 100.0
