# The monitor counts offered lookups, so its window holds more than the bench counts
s/if (redbud_fss_tb.lookup_valid && redbud_fss_tb.lookup_ready) total.lookups++;/if (redbud_fss_tb.lookup_valid) total.lookups++;/
