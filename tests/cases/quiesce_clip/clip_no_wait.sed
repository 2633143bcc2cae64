# A CLIP read answered at decode, without waiting for the vectors ahead of it
s/^  assign read_take = is_read && !reply_full && ((held_addr != REG_CLIP) || clip_ready);$/  assign read_take = is_read \&\& !reply_full;/
