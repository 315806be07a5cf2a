# ==========================================================================
# picture.mk: layout picture of the routed rsj
# ==========================================================================

RSJ_PICTURE_ODB ?= $(RSJ_ECO_RESULTS)/6_final.odb
RSJ_PICTURE     ?= build/picture/rsj_layout.png

.PHONY: layout-picture

# RSJ_RUN names the run in the picture's title, for example RSJ_RUN=R09.
# The database is not a prerequisite, so the target never starts the flow.
layout-picture:
	@test -n "$(RSJ_RUN)" || { echo "layout-picture: name the run, for example RSJ_RUN=R09"; exit 1; }
	@mkdir -p $(dir $(RSJ_PICTURE))
	openroad -no_splash -exit -threads 2 -python flow/scripts/layout_picture.py \
		--odb $(RSJ_PICTURE_ODB) --out $(RSJ_PICTURE) --label "rsj, routed database of run $(RSJ_RUN)"
