# speed grades, included by mk/checks.mk and mk/handoff.mk

GRADES := 1200 1100

# Both sign-off configurations judge the same layout, each into its own folder.
SIGNOFF_CONFIG_1200 := signoff/$(BLOCK)_1200.toml
SIGNOFF_CONFIG_1100 := signoff/$(BLOCK).toml
SIGNOFF_OUT_1200 ?= build/signoff/$(BLOCK)_1200
SIGNOFF_OUT_1100 ?= build/signoff/$(BLOCK)

# The flow builds the layout for 1.2 GHz, so the hand-off SPEF and Liberty views, the check of
# the views and the hold classes take that grade's sign-off.
LAYOUT_GRADE := 1200
