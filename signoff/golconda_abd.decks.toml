# Golconda-ABD deck settings for working and release runs

# The kit's extra rules run on one core and take over an hour on this die, so
# working runs leave them out, as a release does above 10,000 cells. A layout
# is run once with them in a configuration of its own.
[decks]
extra_rules = false
