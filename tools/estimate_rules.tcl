# Wire estimates that foretell extraction. Sourced by the flow in place of the platform's layer
# values (LAYER_PARASITICS_FILE): the platform's values stay, and the extraction rules that the
# finish uses are read with -flow, so that placement, the clock tree and their repairs estimate
# each wire as extraction will see it, also where a step sources the platform's values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(ETE_RCX_RULES)
