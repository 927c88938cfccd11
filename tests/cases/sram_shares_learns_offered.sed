# The monitor counts offered learns, so its window holds more than the bench counts
s/if (redbud_fss_tb.learn_valid && redbud_fss_tb.learn_ready) total.learns++;/if (redbud_fss_tb.learn_valid) total.learns++;/
