0,/\.A_REN([^)]*)/s//.A_REN(unsimulated_select)/
