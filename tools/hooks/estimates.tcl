# Placement estimates from the platform's extraction rules, which sign-off extracts with.
# On the first release 2.3 qrx layout the stock estimates read the memory clocks 15 to 50 ps
# later than sign-off's parasitics of the same wires, and these within 8 ps. The memory clock
# hook then put the memories up to 110 ps ahead of their domain's latest register.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
