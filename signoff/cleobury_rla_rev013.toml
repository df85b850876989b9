include = ["signoff/cleobury_rla.limits.toml", "signoff/cleobury_rla.impl.toml"]
name = "cleobury_rla_rev013"

# the same corners on the flow platform's standard-cell Liberty, revision 0.1.3, for the integration
# notes; make signoff runs it with --only timing
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
