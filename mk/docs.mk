# DOCUMENT TABLES
# The stage table's and the clone record's tables, printed from the tile's sign-off run and the flow's
# reports of the same build. make me_tile-clones writes the routed copies' report first.
DOC_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/me_tile
DOC_TILE_REPORTS ?= $(BUILD)/me_tile/reports

.PHONY: doc-tables
doc-tables: me_tile-clones
	python3 scripts/doc/stage_table.py --signoff $(DOC_TILE_SIGNOFF) --flow-report $(DOC_TILE_REPORTS)/11_final.rpt
	python3 scripts/doc/stage_table.py --signoff $(DOC_TILE_SIGNOFF) --checks
	python3 scripts/doc/clone_record.py --table kept --trial $(DOC_TILE_REPORTS)/clone_trial.rpt
	python3 scripts/doc/clone_record.py --table rejected --trial $(DOC_TILE_REPORTS)/clone_trial.rpt
	python3 scripts/doc/clone_record.py --table routed --routed $(DOC_TILE_REPORTS)/clones.rpt
