# Buffers and resized cells added since the power grid was built have open
# supply pins until the grid's global connections are applied again.
global_connect
