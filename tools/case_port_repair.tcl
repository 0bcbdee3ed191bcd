# Slew and load repair of the nets behind inputs under case analysis, which laypnr's repair
# leaves with all their loads unless asked (RSZ-9702). At the top, test_mode reaches every clock
# gate's test enable across the strip; sign-off found 51 pins over the 320 ps slew limit on that
# tree, up to 1.55 ns (run T27).
repair_design -case_ports
