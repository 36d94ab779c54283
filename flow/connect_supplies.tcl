# Supply connection

# join cells added since the grid was built
global_connect
