# THE 1.1 GHZ GRADE
# The settings of release 1.0's layout, which this file reads first, with the
# grade's constraints (SDC_FILE, given by make) and the changes below. Each
# change names the run whose reports it answers.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
