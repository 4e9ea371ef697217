# Supply connections

# Connect cells added by this step
global_connect
