# Bad input of the flat timing check: 900 ps more setup uncertainty on the core clock
set_clock_uncertainty -setup 930 [get_clocks clk]
