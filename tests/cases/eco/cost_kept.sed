# Keep the picture cost at each picture record, so that it runs on into the next picture, which the bench must refuse
/if (pic_record) begin/{n;s/cost_sum <= '0;/cost_sum <= cost_sum;/;}
