# Settings of the small top level for the top floorplan check
export SCAN_ENABLE = scan_en
export SYNCHRONIZER_INSTANCES = sync_*
