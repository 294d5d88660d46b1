# PAD LIST
# The pad list is written from the final database as it stands, and the flow is not rerun from
# here, so that database must exist.

PADS_DB ?= build/ddic/final.odb
PADS_DIR := build/docs
PADS_DROPPED := u_pad_vss_s1.u_cell
PADS_OPENROAD := openroad -no_init -no_splash -exit -threads 1

.PHONY: pads-doc pads-doc-check pads-doc-fails pads-database

pads-database:
	@test -f $(PADS_DB) || { echo "no $(PADS_DB), run make final first or set PADS_DB"; exit 1; }

pads-doc: pads-database scripts/pad_list.tcl
	@mkdir -p $(PADS_DIR)
	@PADS_DB=$(PADS_DB) PADS_DOC=doc/pads.rst $(PADS_OPENROAD) scripts/pad_list.tcl > $(PADS_DIR)/pads.log 2>&1 \
	  || { tail -n 20 $(PADS_DIR)/pads.log; exit 1; }
	@tail -n 1 $(PADS_DIR)/pads.log

# The committed list must be the one that the database gives now.
pads-doc-check: pads-database scripts/pad_list.tcl
	@mkdir -p $(PADS_DIR)
	@PADS_DB=$(PADS_DB) PADS_DOC=$(PADS_DIR)/pads.rst $(PADS_OPENROAD) scripts/pad_list.tcl > $(PADS_DIR)/check.log 2>&1 \
	  || { tail -n 20 $(PADS_DIR)/check.log; exit 1; }
	@diff -u doc/pads.rst $(PADS_DIR)/pads.rst || { echo "doc/pads.rst differs from $(PADS_DB), run make pads-doc"; exit 1; }
	@echo "doc/pads.rst matches $(PADS_DB)"

# BAD INPUT
# A copy of the database without one supply pad must stop the script on the pad count.
pads-doc-fails: pads-database scripts/pad_list.tcl
	@mkdir -p $(PADS_DIR)/altered
	@printf '%s\n' "read_db $(PADS_DB)" \
	  "odb::dbInst_destroy [[ord::get_db_block] findInst $(PADS_DROPPED)]" \
	  "write_db $(PADS_DIR)/altered/final.odb" > $(PADS_DIR)/altered/drop_pad.tcl
	@$(PADS_OPENROAD) $(PADS_DIR)/altered/drop_pad.tcl > $(PADS_DIR)/altered/drop_pad.log 2>&1 \
	  || { tail -n 20 $(PADS_DIR)/altered/drop_pad.log; exit 1; }
	@if PADS_DB=$(PADS_DIR)/altered/final.odb PADS_DOC=$(PADS_DIR)/altered/pads.rst \
	  $(PADS_OPENROAD) scripts/pad_list.tcl > $(PADS_DIR)/altered/pads.log 2>&1; then \
	  echo "pad_list.tcl passed a database with a pad missing"; exit 1; fi
	@grep '75 pads expected, 74 found' $(PADS_DIR)/altered/pads.log
	@rm $(PADS_DIR)/altered/final.odb
