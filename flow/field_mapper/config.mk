# Field mapper flow settings

# Threads of every OpenROAD stage, fixed for each grade so that runs repeat exactly
# The two grades' passes run side by side on 15 cores, so the 1.2 GHz grade takes six.
NUM_THREADS ?= $(if $(GRADE),6,8)

# Layout picture kept with the run records
IMAGE_FILE ?= runs/$(GRADE_NAME)_placed.png
