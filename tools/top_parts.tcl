# Noise cures off at the top (laypnr hook at the macro placement)
# laypnr's repair sharpens every edge into or over a hardened block to about 108 ps against
# crosstalk, which sign-off neither analyses nor limits: at the top that was 5,925 buffers at global
# routing in run r11, on nets whose slews stay within the libraries' 320 ps. The setting is kept in
# the database, so every later stage follows it.
set_signoff_parts -noise_cures 0
