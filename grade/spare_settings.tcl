# Spare cells of the speed grade 1067, read after the grade's settings

# Clusters
# The grid divides the core at about the pitch, so that a logic cell in open
# rows is within about 16 um of a cluster. Each L1 pin channel, which the grid
# leaves out, gets clusters of its own at these heights above its bottom.
set spare_pitch 22.0
set spare_channel_masters {fakeram_256x128 fakeram_256x64}
set spare_channel_max_width 30.0
set spare_channel_heights {14 42 70}

# Cluster contents: function, cell and count. The ties come on top.
set spare_cluster {
    dff SDFHx1 2
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    inv INVx1 2
    ao22 AO22x1 1
    xor2 XOR2x2 1
    buf BUFx4f 2
}
set spare_flavour R

# Base masks fix the threshold, so clusters near the lookup and the tag
# stage's registers carry one NAND2 and one inverter in the fastest flavour.
set spare_fast_flavour SL
set spare_fast_functions {nand2 inv}
set spare_fast_registers {u_trk.lk_* u_l1.s3_*}
set spare_fast_radius 22.0

# Routed repair
# The spare flops join the clk tree, whose mean arrival, which the port
# budgets count from, then reads 19 ps later in sign-off's one-corner timing
# than in the routed repair's two-corner session. The repair keeps that much
# setup margin, and some more.
set routed_setup_margin 40
