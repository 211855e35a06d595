# ----------------------------------------------------------------------------
# sesia_vec.upf - power domains, supplies and isolation
# ----------------------------------------------------------------------------

# Domains
create_power_domain PD_AON -elements {.}
create_power_domain PD_SW  -elements {u_canceller}

# Both domains run at 1.2 V, so no level shifter is needed.
set_domain_voltage -domain PD_AON -voltage 1.2
set_domain_voltage -domain PD_SW  -voltage 1.2
set_level_shifter ls_none -domain PD_SW -no_shift

# Isolation of every u_canceller output to 0, in the parent domain, while the
# registered pc_iso_en is high (iso_n low). The RTL instantiates these clamps
# (iso_clamp, sg13g2_and2_1 instances u_iso*), so no tool inserts any.
set_isolation iso_canceller -domain PD_SW \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_signal iso_n \
    -isolation_sense low \
    -location parent
use_interface_cell iso_clamp -domain PD_SW -strategy iso_canceller -lib_cells {sg13g2_and2_1}

# Nothing in PD_SW is retained: the host reloads the coefficients after power-up.

# Supplies. OpenROAD's reader has no supply commands, and its grid scripts make
# these nets, so they are read only where the reader knows them. VDD_SW comes
# from its own board regulator through block pins; there is no power switch.
if {[llength [info commands create_supply_net]]} {
    create_supply_port VDD
    create_supply_port VDD_SW
    create_supply_port VSS
    create_supply_net  VDD
    create_supply_net  VDD_SW
    create_supply_net  VSS
    connect_supply_net VDD    -ports VDD
    connect_supply_net VDD_SW -ports VDD_SW
    connect_supply_net VSS    -ports VSS

    set_domain_supply_net PD_AON -primary_power_net VDD    -primary_ground_net VSS
    set_domain_supply_net PD_SW  -primary_power_net VDD_SW -primary_ground_net VSS

    # The clamps sit in the band on the always-on supply
    set_isolation iso_canceller -domain PD_SW -update \
        -isolation_power_net VDD \
        -isolation_ground_net VSS

    # Power states
    add_port_state VDD    -state {on 1.2}
    add_port_state VDD_SW -state {on 1.2} -state {off off}
    add_port_state VSS    -state {ground 0.0}
    create_pst sesia_vec_pst -supplies {VDD VDD_SW VSS}
    add_pst_state run           -pst sesia_vec_pst -state {on on  ground}
    add_pst_state canceller_off -pst sesia_vec_pst -state {on off ground}
}
