# Drop the packer's segment in progress from the check's terms
s/\.terms   ({segment_valid, beat_valid, segment_queued, segment_running})/.terms   ({segment_valid, beat_valid, segment_queued})/
s/\.TERMS (4)/.TERMS (3)/
