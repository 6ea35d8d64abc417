s/read_room_next = host_rd_ready ? room_if_ready : room_if_wait;/read_room_next = 1'b0 ? room_if_ready : room_if_wait;/
