# rxa_carrier ECO

# The partition has no ECO yet. An ECO goes here as edits on the routed
# database, which make rebuilds from the frozen scripts first.
