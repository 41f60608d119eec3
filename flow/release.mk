# Flow release and speed grade

# Release 1.3's settings rebuild its layout bit for bit, which the ECO of release 1.4 starts from,
# release 1.5's the layout that release 1.6's metal-only ECO starts from, and release 1.7's its
# own signed-off layout.
export FLOW_RELEASE ?= 1.9

# Releases 1.8 and 1.9 close the layout at the 1.50 GHz grade, and every earlier one at 1.40 GHz.
# The constraints read SPEED_GRADE (constraints/func.sdc).
ifneq ($(filter 1.8 1.9,$(FLOW_RELEASE)),)
export SPEED_GRADE = 1500
else
export SPEED_GRADE = 1400
endif
