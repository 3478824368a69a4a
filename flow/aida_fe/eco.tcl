# Front-end row-mask change

# The front end is frozen at the row-mask change: its routed database and views are handed on as they are
puts "eco: aida_fe takes no change"
