s/(windows_held < 3'd3)/(windows_held < 3'd4)/
