# jbig2_cls power intent

upf_version 2.1

# Power domains
create_power_domain PD_TOP
create_power_domain PD_CLS -elements {u_core}

# Supply ports and nets
# VDD_CLS is switched by a load switch on the board, so the design holds no power switch.
create_supply_port VDD
create_supply_port VDD_CLS
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_CLS
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_CLS -ports VDD_CLS
connect_supply_net VSS -ports VSS

# Domain supplies on a shared ground
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_CLS -primary_power_net VDD_CLS -primary_ground_net VSS

# Supply states
add_port_state VDD -state {on 1.20}
add_port_state VDD_CLS -state {on 1.20} -state {off off}
add_port_state VSS -state {ground 0.00}

# Power states
create_pst jbig2_cls_pst -supplies {VDD VDD_CLS VSS}
add_pst_state ON -pst jbig2_cls_pst -state {on on ground}
add_pst_state OFF -pst jbig2_cls_pst -state {on off ground}

# Clamp the core outputs to 0 in the always-on parent
# The clamps are already in the RTL, as the isolation_clamp instances u_clamp_* of jbig2_cls, so this
# strategy describes them and no isolation cell is to be inserted. The RTL also holds every core input at 0
# while the core is off, so that no always-on signal drives into the unpowered domain.
set_isolation iso_cls_outputs -domain PD_CLS -applies_to outputs -clamp_value 0 \
    -isolation_signal u_sequencer/iso_enable -isolation_sense high -location parent
