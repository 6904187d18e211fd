/^  PIN clk$/a\    FOO BAR ;
