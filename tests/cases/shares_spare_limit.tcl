# Spare limit below the spares that the plan places

set spare_limit 0.1
