# fifth build
# Sign-off found one clock-gate enable 0.056 ns late at the slow corner, where
# a single nor2b_1 drove 108 fF with a 1.38 ns slew, and one count-table
# flip-flop driving 302.5 fF against its 300 fF limit. Both drivers take the
# next size up.
swap_master {u_win_in/_3047_} sg13g2_nor2b_2
swap_master {u_writer_a/counts\[386\]$_DFF_P_} sg13g2_sdfrbpq_2
