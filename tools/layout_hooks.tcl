# Settings of the layout tool beyond OpenROAD's commands, sourced by every
# layout stage once the design is loaded.

# Repairs sharpen the edges of nets over and into hardened blocks against
# neighbours that switch, which no limit of the project asks for. At the top
# that put 14,000 buffers on the global routes and overflowed them.
set_signoff_parts -noise_cures 0
