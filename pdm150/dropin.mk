# =============================================================================
# dropin.mk
# Drop-in comparison with release 1.4
# =============================================================================
# Run from the project root.

DROPIN_TABLE     ?= pdm150/dropin.txt
DROPIN_THREADS   ?= 4
KEEPOUT_FRACTION ?= $(shell awk '$$1 == "export" && $$2 == "KEEPOUT_FRACTION" { print $$4 }' flow/config.mk)
DROPIN_DIR       ?= $(basename $(ODB))_dropin

.PHONY: check-dropin check-dropin-lef

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

# The LEF of database NAME.odb is written to DROPIN_DIR, by default a folder
# NAME_dropin beside the database. The obstructions are compared at every
# stage, because the LEF opens the keep-out square only where the database
# holds its routing obstructions.
check-dropin:
	@test -n "$(ODB)" || { echo "check-dropin: give ODB=<database>"; exit 1; }
	@test -f "$(ODB)" || { echo "check-dropin: no database $(ODB)"; exit 1; }
	@test -n "$(KEEPOUT_FRACTION)" || { echo "check-dropin: no KEEPOUT_FRACTION in flow/config.mk"; exit 1; }
	mkdir -p $(DROPIN_DIR)
	rm -f $(DROPIN_DIR)/pdm.lef
	DROPIN_ODB=$(ODB) DROPIN_LEF=$(DROPIN_DIR)/pdm.lef KEEPOUT_FRACTION=$(KEEPOUT_FRACTION) \
	  openroad -no_splash -exit -threads $(DROPIN_THREADS) pdm150/scripts/dropin_lef.tcl \
	  > $(DROPIN_DIR)/dropin_lef.log 2>&1 \
	  || { echo "check-dropin: no LEF from $(ODB), see $(DROPIN_DIR)/dropin_lef.log"; \
	       grep -E "^(\[ERROR|Error)" $(DROPIN_DIR)/dropin_lef.log; exit 1; }
	python3 scripts/dropin.py compare $(DROPIN_TABLE) $(DROPIN_DIR)/pdm.lef

# -----------------------------------------------------------------------------
# Written LEF view
# -----------------------------------------------------------------------------

check-dropin-lef:
	@test -n "$(LEF)" || { echo "check-dropin-lef: give LEF=<lef>"; exit 1; }
	python3 scripts/dropin.py compare $(DROPIN_TABLE) $(LEF)
