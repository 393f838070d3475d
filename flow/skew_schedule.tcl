# Clock skew schedule
# Each group is a clock, an offset in ps from the mean arrival of that clock
# at its registers at the slow corner, a pattern for the instance names
# (without escapes), the clock pin, and the reason for the offset. The clock
# tree stage hangs each group at its offset, and the reports measure it there.

set skew_schedule {
    sram_clock {
        clock clk_core
        offset -60
        instances {^(g_slot\[[0-9]+\]\.u_slot|u_parity|u_extent)\.u_ram_(even|odd)\.u_macro$}
        pin clk
        reason "The macros need 50 ps of hold at every input, and their read data feeds the parity XOR and the gather mux. At placement the write data keeps 9 ps of hold at the fast corner, the reads 128 ps of setup and the worst input (the extent's enable) 86 ps. An early clock gives the inputs hold margin at the fast corner, which would otherwise take hold buffers on most of the 4,000 macro inputs, and costs them setup that they can spare."
    }
    fill_loop {
        clock clk_core
        offset -10
        instances {^u_fill\.(lane|row|page|last_row|fc_split)(\[[0-9]+\])?\$}
        pin CLK
        reason "The fill pointer's position, lane and page registers decide in one cycle whether the intake takes the next beat, and fc_split drives the rotate selects of the whole funnel. These paths out fan out widest and lose most to the tree and the routing. At placement they keep 73 ps and the paths in 50 ps, so 10 ps moves to the paths out and leaves 40 ps on the paths in."
    }
}

# Largest distance from the schedule, in ps at the slow corner
set skew_schedule_tolerance 15
