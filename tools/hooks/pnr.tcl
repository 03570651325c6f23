# EFFORT
# Pinned, so that runs of the flow compare with each other and with the logs.
set_effort normal
