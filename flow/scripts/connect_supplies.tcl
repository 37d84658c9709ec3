# Supply connections

# Connect the buffers added since the power grid was built
global_connect
