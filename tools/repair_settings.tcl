# The place-and-route tool's repairs buffer nets into and over hardened blocks against crosstalk unless
# told otherwise. No limit of the specification asks for it, and at the top it took tracks over the tiles,
# so a level with blocks turns it off from its floorplan on. The setting is kept in the database.
set_signoff_parts -noise_cures 0
