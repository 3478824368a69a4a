# Top-level row-mask change

# The top is frozen at the row-mask change and takes the lane's new views as they are
puts "eco: aida_mvu takes no change"
