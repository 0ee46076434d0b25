# Lopperon-SPU ECO 1 constraints

# Core to ring crossing of the configuration need flag
# Read after constraints/lopperon_spu.sdc, whose registers proc this uses. The
# bound is one ring period with clock latency ignored, as for the other
# crossings into the ring domain.
set eco1_ring_period [get_property [get_clocks ring_clk] period]

# Bound the need flag into u_cfg_need_sync
set_max_delay -ignore_clock_latency $eco1_ring_period -from [registers u_ring.cfg_need_q*] -to [registers u_ring.u_cfg_need_sync.stage1*]
# Drop hold on the need flag, whose clocks have no fixed phase
set_false_path -hold -from [registers u_ring.cfg_need_q*] -to [registers u_ring.u_cfg_need_sync.stage1*]
