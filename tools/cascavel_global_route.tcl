# NOISE REPAIR
# The router's repair buffers nets into and over hardened blocks against
# crosstalk, which no sign-off limit asks for. At the top it added 7,825
# buffers after global route and overflowed the channels, so it is off there.
set_signoff_parts -noise_cures 0
