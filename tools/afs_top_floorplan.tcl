# crosstalk buffering off at the top
set_signoff_parts -noise_cures 0
