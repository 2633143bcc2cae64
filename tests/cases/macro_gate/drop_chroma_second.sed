# Drop the second chroma row from the chroma macros' clock gate enable
s/ || (!rep_issue \&\& chroma_second);/;/
