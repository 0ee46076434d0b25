# Functional ECO 2 on the spare base

# Store index 0 for an index beyond the hypothesis count
# The compare cidx > hyp_last is the net _08089_, an OAI21x1 output that fed
# only err_index. It reaches the two groups beside it alone, 3 to 5 um away:
# driving the two groups south of the table as well took it from 25 to 62 ps.
# In each group the NOR2 takes one index bit, inverted at its staging flop's
# QN, and the compare. The OA21 takes the next bit, true at the output of the
# inverter that drove the table before, and the compare inverted by the
# group's inverter, with A2 left on the tie. Each output drives its bit of
# both table halves.
create_net eco2_index_kept_g26
connect_pin spare_g26_inv A _08089_
connect_pin spare_g26_inv Y eco2_index_kept_g26

create_net eco2_stored_cidx0
connect_pin spare_g26_oa21 A1 u_hypothesis._0256_
connect_pin spare_g26_oa21 B eco2_index_kept_g26
connect_pin spare_g26_oa21 Y eco2_stored_cidx0
connect_pin {u_hypothesis.entry0[53]$_DFF_P_} D eco2_stored_cidx0
connect_pin {u_hypothesis.entry1[53]$_DFF_P_} D eco2_stored_cidx0

create_net eco2_stored_cidx1
connect_pin spare_g26_nor2 A _00308_
connect_pin spare_g26_nor2 B _08089_
connect_pin spare_g26_nor2 Y eco2_stored_cidx1
connect_pin {u_hypothesis.entry0[54]$_DFF_P_} D eco2_stored_cidx1
connect_pin {u_hypothesis.entry1[54]$_DFF_P_} D eco2_stored_cidx1
disconnect_pin u_hypothesis._0689_ Y

create_net eco2_index_kept_g03
connect_pin spare_g03_inv A _08089_
connect_pin spare_g03_inv Y eco2_index_kept_g03

create_net eco2_stored_cidx2
connect_pin spare_g03_oa21 A1 u_hypothesis._0258_
connect_pin spare_g03_oa21 B eco2_index_kept_g03
connect_pin spare_g03_oa21 Y eco2_stored_cidx2
connect_pin {u_hypothesis.entry0[55]$_DFF_P_} D eco2_stored_cidx2
connect_pin {u_hypothesis.entry1[55]$_DFF_P_} D eco2_stored_cidx2

create_net eco2_stored_cidx3
connect_pin spare_g03_nor2 A _00310_
connect_pin spare_g03_nor2 B _08089_
connect_pin spare_g03_nor2 Y eco2_stored_cidx3
connect_pin {u_hypothesis.entry0[56]$_DFF_P_} D eco2_stored_cidx3
connect_pin {u_hypothesis.entry1[56]$_DFF_P_} D eco2_stored_cidx3
disconnect_pin u_hypothesis._0691_ Y

# Route two tie nets again clear of the clock leaves' rule
# The spare stage routed them at the layer's spacing from clock leaves whose
# rule asks for twice that.
reroute_net spare_g20_low
reroute_net spare_g24_low
