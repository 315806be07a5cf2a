# ==========================================================================
# rsj_flow.sdc: implementation constraints of rsj, scan free
# ==========================================================================

set ::rsj_mode flow
source constraints/rsj.sdc
