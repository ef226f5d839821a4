include flow/lane/config.mk

# CLOCK TREE
# Every repair keeps 0.35 ns of setup: the 0.25 ns of release 1.2 and
# 0.1 ns for routing and extraction.
export SETUP_SLACK_MARGIN = 0.35
