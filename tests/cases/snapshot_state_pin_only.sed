# CORE_STATE bit 0 from the core's reset pin alone, so a reset that only the synchronized reset shows is missed
s/^  assign core_in_reset_sync = core_domain_reset_sync | core_pin_reset_sync;$/  assign core_in_reset_sync = core_pin_reset_sync;/
