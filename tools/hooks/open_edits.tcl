# ==============================================================================
# open_edits.tcl  Opens the router's incremental session before layout edits
# ==============================================================================

# The layout tool's follow_edits, called before the edits, opens a session in
# which only the nets that the edits change are routed again.
set ::edit_session [follow_edits]
puts "open_edits: [dict get $::edit_session overflow] overflow before the edits"
